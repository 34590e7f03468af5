Functional ECO: a reference with only the changed logic synthesized
==================================================================

Release 1.3 left ``upe_eco2`` at ``SIGNOFF OPEN`` because sign-off's
equivalence check could not decide 22 of 9,726 registers
(``u_outp.term_value``) between the routed netlist and a full resynthesis
of the patched RTL (``runs/eco2_01.rst``, Equivalence at sign-off). The
routed netlist carries the CRC-32 data-term XOR networks of the closed
block's synthesis, and each of the three references tried there drew those
networks anew. These runs build the reference as an ECO flow normally
does: the kit-update ECO's reference netlist, which ``upe_eco``'s sign-off
proved against its routed netlist, with only the logic that the patch
changes synthesized anew. The layouts were not touched. The runs used
commit ``af5e7db`` on a build whose three DEFs were rebuilt by ``make
flow-gds eco-gds eco2-gds`` and are byte for byte those of release 1.3
(SHA-256 below).

How the reference is built
--------------------------

The flat reference keeps no wrapper boundary. The csb and web pins of the
macros are driven by unnamed nets (``u_context_0`` to ``u_context_2``
share ``_01734_`` on ``csb0``), and a wrapper's inverted select is merged
into the lookup's logic, so the positive select that a patched wrapper
takes as its input is not a net of the reference. A whole wrapper can
therefore not be swapped in, and the join is made at the macro pins.

#. ``scripts/eco2_patch_rtl.py`` compares the patched copy with the locked
   RTL. Of the changed modules, three hold a macro (``upe_sram_context``,
   ``upe_sram_packet``, ``upe_sram_table``). In each, every changed pin
   connection must be its old expression ORed with the module's one new
   input, and the script stops on anything else. It then follows the hold
   net from ``u_sram_hold`` in ``upe`` through the ports of ``u_lookup`` and
   ``u_inp`` to the ten wrapper instances, and writes one module
   (``upe_eco2_patch``) with the patched copy's ``upe_sram_hold`` and one
   OR of old value and hold for each of the 26 pins, with a map of the
   pins.
#. The module is synthesized alone with the closed block's rules and the
   updated kit's banned cells left out, and with no port buffers: 29 cells
   (two ``dfstp_1``, 26 ``or2_1`` and a tie cell), 219 um2. The flops are
   named ``u_sram_hold.meta_q$_DFF_PN1_`` and
   ``u_sram_hold.hold_q$_DFF_PN1_``, as in the layout.
#. ``scripts/eco2_reference.py`` finds each macro by instance name and
   each pin by name in the kit-update ECO's reference, moves the pin to the
   new gate's output, and gives the gate the old net. The other cells and
   nets of the patch take the prefix ``eco2_``, which the base netlist does
   not use.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells (macros included)
     - registers
   * - kit-update ECO's reference (``build/eco/reference.v``, the base)
     - 39,065
     - 9,723
   * - the patch alone (``build/eco2/patch/patch.v``)
     - 29
     - 2
   * - joined reference (``build/eco2/reference.v``, ``files.synth``)
     - 39,094
     - 9,725
   * - full resynthesis of the patched RTL (``make eco2-resynth``, the
       reference of release 1.3)
     - 37,548
     - 9,725

The full resynthesis stays buildable under ``make eco2-resynth``, and its
stages remain the hints of the own equivalence checks.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - check
     - reference
     - result
   * - sign-off ``equiv`` (``--only equiv``, a run of its own)
     - joined reference
     - ``PASS equiv 6 of 6 items passed, 83 s``
   * - sign-off ``equiv``, release 1.3 (``runs/signoff_08.rst``)
     - full resynthesis
     - 22 of 9,726 registers undecided
   * - own check ``make eco2-reference-equiv``, joined reference against
       the patched RTL
     - hints from the full resynthesis
     - ``Verdict: EQUIVALENT (exit 0)``, 10 macros compared at their pins
   * - its bad case ``make eco2-reference-equiv-bad``: the gate of
       ``u_inp.u_packet_0.u_macro/csb0`` reads the old net of ``csb1``
     - hints from the full resynthesis
     - ``Verdict: NOT-EQUIVALENT (exit 1)``, diagnosis at ``eco2__013_``
       (the changed gate) and the macro pin

Sign-off's items and notes of the passing run:

.. code-block:: text

   registers: 9726 of 9726 registers' next states proved equal to the synthesised netlist
   outputs:   427 of 427 outputs proved equal to the synthesised netlist
   macros:    532 of 532 macro inputs proved equal to the synthesised netlist
   PASS  equiv        6 of 6 items passed, 83 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: nothing fails under the pending row upe_eco2:equiv:registers in signoff 1.6d:
             remove the row if its fault is mended

The pending row ``upe_eco2:equiv:registers`` was removed. The two scripts
were run once each on a bad input: a copy of the patched RTL with one
select gated by AND (``make eco2-patch-bad``) stops the generator with
``FAIL upe_sram_context.u_macro.csb1: '~port1_select & hold' is not
'~port1_select | hold'``, and a pin map that names a macro missing from the
base (``make eco2-join-bad``) stops the join with ``FAIL macro
u_lookup.u_context_9.u_macro found 0 times in the base netlist``.

The surviving mutant
--------------------

Release 1.3's mutants check drew ``u_sram_hold.hold_q`` stuck at 0, and the
locked bench could not see it: that bench starts from zeros, where every
core select is already inactive before the core reset. The level now has
an extra bench (``tests/eco2_select_watch_tb.sv``). It starts from drawn
register and memory values (Verilator's ``+verilator+rand+reset+2`` with
seeds 2 to 5) and from all ones, drives ``rst_n`` low 1 ns into power-up,
and fails on any active or unknown select or write enable of the 26 pins on
any macro clock edge up to edge 3 after the release. A checker bound into
the three SRAM models does the watching, so the bench reaches no name
inside ``dut``, and the run fails unless all 10 macros and 26 pins were
sampled (390 samples in 15 edges).

.. list-table::
   :header-rows: 1

   * - run
     - patched RTL
     - copy with ``hold_q`` stuck at 0
   * - sign-off mutants (``--only design,bench,coverage,mutants``)
     - bench and coverage pass
     - mutant 13 caught by the run ``seed+2`` of the extra bench
   * - ``make sim-eco2-select-watch`` and its bad case (the simulator,
       seeds 2 to 5)
     - 0 of 390 samples active or unknown, each seed
     - 6, 14, 8 and 14 of 390 samples active or unknown, each seed fails

The line of ``mutants/mutants.csv``:

.. code-block:: text

   13,all,caught,"eco2_select_watch_tb.verilator+rand+reset+2,verilator+seed+2",
     .../upe_sram_hold.sv:13: u_sram_hold.hold_q stuck at 0

The draw now gives 29 of 30 and 19 of 20 caught (release 1.3: 28 of 30).
The survivors are the two of the earlier releases (mutant 14, the
``cross_rst_n`` mask of the counter reads, and mutant 91, the reset of
``u_outp.out_crc_valid``). Sign-off counts an extra bench only outside a
``--release`` run. By the locked bench alone the draw gives 28 of 30 and 19
of 20, which also meets the bars. With a drawn start the bench misses a
stuck hold on some seeds, because the core's selects may all start
inactive: of seeds 1 to 300 in Verilator, 12 passed a copy with the hold
stuck at 0 (seed 1 among them). The five runs of the level include the
all-ones start, which caught the stuck hold with 33 samples in every try.
Verilator also fills every word of one memory with the same drawn value,
so the memories start less random than their registers.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - ``6_final.def`` SHA-256, release 1.3
     - this build
   * - ``upe``
     - ``5a9d4d63ac2da3c9...``
     - ``5a9d4d63ac2da3c9...``
   * - ``upe_eco``
     - ``c730d14c3aa95e7b...``
     - ``c730d14c3aa95e7b...``
   * - ``upe_eco2``
     - ``def6e0a97558fe12...``
     - ``def6e0a97558fe12...``

Not checked here
----------------

- The whole sign-off of the three levels, which the release run gives
  (``runs/signoff_09.rst``).
- A reference that swaps the whole wrappers, which the flat base does not
  allow (above).
