Release 1.4 sign-off of the three levels
========================================

Release 1.4 changes how ``upe_eco2`` is judged and nothing that is laid
out: its equivalence reference is the kit-update ECO's reference with only
the changed logic synthesized anew, and the level has an extra bench from
drawn starts (``runs/eco2_02.rst``). The release run took a clean clone of
``af5e7db``, with ``build/`` on a folder of its own, on 8 threads, and
started at 13:37. It built the three levels to GDS in 17 minutes (``make
flow-gds eco-gds eco2-gds``), then ran ``make -j2 signoff``, which took each
level's own checks and its whole sign-off with ``--record``, two levels
side by side, and ended at 16:58 (12,072 s in all). A second make call in
the clone built the views of ``upe_eco2`` (``make views-eco2``) while the
first two levels ran.

Every ``6_final.def`` is byte for byte that of release 1.3:

.. list-table::
   :header-rows: 1

   * - level
     - SHA-256 of ``6_final.def``, release 1.3 and this run
   * - ``upe``
     - ``5a9d4d63ac2da3c95352b37480f45fd333692056ecb24ef8605303a9f5fbfa6d``
   * - ``upe_eco``
     - ``c730d14c3aa95e7bdf7aa57f8ea5db0e80bb2365e05d4de5d225af121e654174``
   * - ``upe_eco2``
     - ``def6e0a97558fe12478388f9f1bfb1ba58ca1037efd4a9578cbd2f28a0aea420``

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - closed block (``signoff run signoff/upe.toml -j 7 --record``)
     - ``SIGNOFF PASS upe: 29 passed; not applicable: frozen, rebuilt,
       levels, faults, record``
   * - kit-update ECO (``signoff run signoff/upe_eco.toml -j 7 --record``)
     - ``SIGNOFF PASS upe_eco: 31 passed; not applicable: rebuilt, levels,
       record``
   * - functional ECO (``signoff run signoff/upe_eco2.toml -j 7 --record``)
     - ``SIGNOFF PASS upe_eco2: 31 passed; not applicable: rebuilt, levels,
       record``

The record check wrote the same figures as release 1.3 for all three
levels but one: ``synth_cells`` of ``upe_eco2`` went from 37,538 (the full
resynthesis) to 39,084 (the joined reference).

Functional ECO, release 1.3 against 1.4
---------------------------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - release 1.3 (``runs/signoff_08.rst``)
     - release 1.4
   * - verdict
     - ``SIGNOFF OPEN``, open: equiv
     - ``SIGNOFF PASS upe_eco2: 31 passed``
   * - equivalence with ``files.synth``
     - 22 of 9,726 registers undecided
     - 9,726 of 9,726 next states, 427 of 427 outputs, 9,725 clocks and
       resets, 532 of 532 macro inputs proved (300 s)
   * - ``files.synth``
     - full resynthesis of the patched RTL, 37,538 cells
     - kit-update ECO's reference with the patch joined, 39,084 cells
   * - rtl check against the patched copy
     - pass (7 items)
     - pass (7 items, 1,770 s), 84 of 30,119 compare points on random cycles
   * - mutants, all and control draws
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20 (28 of 30 by the locked bench alone)
   * - gate-level simulation
     - pass
     - pass (24 items, the locked bench's runs on both netlists)
   * - setup, hold
     - +0.465 ns, +0.128 ns
     - +0.465 ns, +0.128 ns
   * - sign-off clock skew, latency
     - 0.6389 ns, 3.190 ns
     - 0.6389 ns, 3.190 ns
   * - power, area
     - 187.97 mW, 702,027 um2
     - 187.97 mW, 702,027 um2
   * - frozen figures
     - 49 added, 0 removed, 0 resized, 0 moved, 293 nets rerouted
     - the same
   * - DRC, LVS
     - clean, clean
     - clean (4,540 s), clean (2,944 s)

The mutants check drew ``u_sram_hold.hold_q`` stuck at 0 again, as number
13, and the extra bench caught it:

.. code-block:: text

   13,all,caught,"eco2_select_watch_tb.verilator+rand+reset+2,verilator+seed+2",
     .../eco2/rtl/upe_sram_hold.sv:13: u_sram_hold.hold_q stuck at 0

The two survivors are those of the earlier releases: mutant 14 (the
``cross_rst_n`` mask of the counter reads) and mutant 91 (the reset of
``u_outp.out_crc_valid``). Sign-off's note says that the locked bench alone
gives 93.3% of the first draw, which is what a ``--release`` run would
count.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - level
     - result
     - failed, as listed
   * - ``upe`` (``make own-checks``)
     - 10 passed, 3 failed
     - cut count (1,044 nets over 80% of 1,283 tracks), four-state runs of
       the RTL and of the routed netlist (DR-38)
   * - ``upe_eco`` (``make own-checks-eco``)
     - 7 passed, 1 failed
     - four-state run of the routed netlist (DR-38)
   * - ``upe_eco2`` (``make own-checks-eco2``)
     - 18 passed, 0 failed
     -

The six new checks of ``upe_eco2`` passed, each bad case failing as it
must: the select watch on the patched RTL from four drawn starts and on a
copy with the hold stuck at 0, the reference against the patched RTL (18 s)
and its copy whose select gate reads another pin, the patch generator on a
select gated by AND, and the join on a macro that the base lacks. The
twelve checks of release 1.3 passed as they did then (equivalence of the
routed netlist 165 s, reset order 0.913 and 0.344 ns).

The views of ``upe_eco2`` (``make views-eco2``) were built again. All 862
output arcs of the timing models are faster at ff than at tt and at tt than
at ss.

Not checked
-----------

- The views of ``upe`` and ``upe_eco`` were not built again. Their layouts
  are those of release 1.1, whose run built them.
- A pulse on ``rst_n`` too short for the synchronizer (DR-57).
- A ``--release`` run, in which the extra bench would not count.
