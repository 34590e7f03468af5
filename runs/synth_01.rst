Cell count and the slot parameter
=================================

The first synthesis of the full RTL (commit ``a7706e2``, slow-corner cells,
registers kept, instantiated clock gates kept) gave 36,653 cells with 10,104
registers at ``SLOTS_PER_PIPE`` = 8. The count by unit came from synthesis
runs that kept the hierarchy.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - plan (cells)
   * - ``rx`` and ``hdr``
     - 903 and 89
     - 469 and 33
     - 6,500
   * - ``lookup``
     - 3,844
     - 1,028
     - 4,000
   * - ``slots`` and ``sched``
     - 10,090
     - 2,399
     - 9,000
   * - ``swap``
     - 4,934
     - 1,828
     - 2,500
   * - ``rspq`` with header build
     - 1,145
     - 282
     - (in ``rx``, ``hdr``)
   * - ``outp``
     - 4,544
     - 1,433
     - 5,000
   * - ``inp``
     - 6,643
     - 1,604
     - 6,500
   * - ``tx``
     - 684
     - 318
     - (not planned)
   * - ``ctl``
     - 1,554
     - 342
     - 3,500

Receive and header decoding came out far smaller than planned, and the swap
engine twice as large (four 128-bit victim buffers, the crossing stages each
way and the port queue with credits).

To set the parameter we synthesized the whole top for area at several values
(same RTL, no constraints, so the counts run about 1,300 below the flow's):

.. list-table::
   :header-rows: 1

   * - ``SLOTS_PER_PIPE``
     - cells
     - registers
   * - 8
     - 35,315
     - 10,043
   * - 9
     - 35,965
     - 10,310
   * - 10
     - 37,095
     - 10,574
   * - 12
     - 38,952
     - 11,102

At the flow's settings 8 slots came nearest 37,000, so the parameter stays
at 8. The response queue then grew from 8 to 16 entries and the victim search
gained a full pointer (DR-23 and DR-24), which added about 1,950 cells. The
current netlist has 39,585 cells, 7% over the figure in the requirements. We
keep 8 slots, because the workload interleaves 8 streams per pipe, and neither
pad nor cut function to reach the figure.
