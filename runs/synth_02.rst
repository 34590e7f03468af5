Netlist at RTL freeze
=====================

The RTL of commit ``1116322`` (frozen) synthesizes in the flow to 42,969
cells with 10,779 registers and 455,755 um2 of cell area, against 39,595
cells and 10,383 registers for the RTL of ``c0e8e90``. Synthesis estimates
the 12.8 ns clock met with 0.06 ns to spare before placement.

.. list-table::
   :header-rows: 1

   * - unit
     - flops before
     - flops at freeze
     - change
   * - ``u_swap``
     - 1,875
     - 2,143
     - 256 fresh bits, victim groups, held primed victim
   * - ``u_rspq``
     - 557
     - 642
     - ACK positions and gap bits
   * - ``u_sched``
     - 157
     - 195
     - held victim, four recent fills, pattern for the assertion enable
   * - ``u_inp``
     - 1,613
     - 1,615
     - chunk counters widened for 65 beats
   * - reset synchronizers and divider
     - 7
     - 10
     - a third flop for each domain's own reset
   * - other units
     - 6,174
     - 6,174
     - none

The flop counts by unit are those of the flow's netlist, in which flops keep
their unit's name. Logic cells carry no unit name there, so the 3,374 more
cells are counted for the whole block only. About 2,000 of them come from the
victim groups (two 256-bit OR trees and the class vectors), about 450 from
the ACK order and about 150 from the scheduler, by the RTL's structure.

The count is 16% over the requirements' 37,000 cells at the smallest slot
count that holds the workload's 8 streams per pipe. It is listed in
``signoff/pending`` as ``cell-count``.
