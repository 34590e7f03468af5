Functional ECO: floorplan and scan check and cut count on the repaired base
===========================================================================

The level ``upe_eco2`` is laid out from the repaired base (``make
eco2-base``: the repaired RTL through the closed block's flow and the
kit-update ECO), but until ``edc333c`` its own checks ran the floorplan
and scan check and the cut count only in ``make own-checks``, on the closed
block's placement and global route. Since ``edc333c`` ``make
own-checks-eco2`` runs both on the base's folder (``make eco2-base-check``,
``make eco2-base-cuts``), each beside its bad case. No layout was run for
this: the checks read the databases of the base as ``make eco2-gds`` left
them.

The other own checks of the closed block that read its layout already have
their counterparts on the level's own layout: the scan shift
(``eco2-scan-shift``), the four-state run of the routed netlist
(``sim-four-state-eco2``) and the clock report (``eco2-clock-report``).

Build
-----

``make eco2-gds`` from an empty ``build/`` on a new build machine at
``102931d`` (layout inputs as at ``c4ae2d0``), 8 threads. ``6_final.def``
of ``upe`` and of ``upe_eco2`` rebuilt byte for byte as in release 1.5
(SHA-256 ``5a9d4d63...`` and ``bd893547...``, ``runs/signoff_10.rst``).
The checks below ran on that build at ``edc333c``.

Floorplan and scan check
------------------------

``make eco2-base-check`` reads ``build/eco2/flow/placed/upe.def``, the
base's placement after timing repair, against its floorplan at the
closed block's settings. ``make flow-check`` on the closed block's
placement is beside it for comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - closed block (``make flow-check``)
     - repaired base (``make eco2-base-check``)
   * - utilization at floorplan (cells, taps, macros)
     - 46.0%
     - 46.0%
   * - macros
     - 10 fixed in two rows, clock corridor 582.4 to 682.4 um
     - same
   * - signal pins checked against their edges
     - 888
     - 888
   * - signal routing layers
     - met1 to met4
     - met1 to met4
   * - scan flops / plain flops
     - 9,723 / 0
     - 9,770 / 0
   * - scan chains
     - 8 of 1,215 to 1,217 flops
     - 8 of 1,221 to 1,224 flops
   * - verdict
     - ``floorplan check passed``
     - ``floorplan check passed``

The hold ECO adds the two hold flops to the chains of the level (9,772
flops, ``make eco2-scan-shift``). ``make eco2-base-check-bad`` runs the
check on the bad case of ``make flow-check-bad`` and fails as it must.

Cut count
---------

``make eco2-base-cuts`` lists the nets whose routing guides span each cut
on ``build/eco2/flow/results/sky130hd/upe/base/5_1_grt.odb``, the base's global route (2,345
tracks of overflow, ``runs/eco2_03.rst``). Figures are nets over the
tracks of the whole cut; the limit is 80%.

.. list-table::
   :header-rows: 1

   * - cut
     - closed block
     - repaired base
   * - ``u_stream_table_out``
     - 556 of 1,143 (49%)
     - 496 of 1,143 (43%)
   * - ``u_context_0``
     - 592 of 1,143 (52%)
     - 831 of 1,143 (73%)
   * - ``u_context_1``
     - 1,044 of 1,283 (81%), over the limit
     - 1,018 of 1,283 (79%)
   * - ``u_packet_0``
     - 1,542 of 2,369 (65%)
     - 1,830 of 2,369 (77%)
   * - ``u_packet_1``
     - 832 of 2,369 (35%)
     - 892 of 2,369 (38%)
   * - ``u_packet_2``
     - 588 of 2,369 (25%)
     - 616 of 2,369 (26%)
   * - ``u_packet_3``
     - 648 of 2,369 (27%)
     - 718 of 2,369 (30%)
   * - verdict
     - ``FAIL cut u_context_1: 1044 nets over 80% of 1283 tracks`` (listed,
       ``floorplan-cuts``)
     - ``cut count passed``

No span of the base carries more nets than its tracks; the fullest are
the lookup channel span of ``u_context_1`` (860 of 1,036, 83%) and the
south span of ``u_packet_0`` (1,796 of 2,239, 80%). The base's cuts are
fuller than the closed block's at ``u_context_0`` (239 nets more) and
``u_packet_0`` (288 more); most of the increase is in the check's group
``logic``, nets none of whose cells carries a unit name (427 to 570 and
1,044 to 1,466 nets). Where the base's
2,345 tracks of overflow lie was not read for this record. Both targets are
met on the base, so no pending row is added for it.

Own checks of the level
-----------------------

``make own-checks-eco2`` on the same build at ``edc333c`` printed ``32
passed, 0 failed`` (log ``build/own-checks-eco2.log``, not committed): the
28 steps of release 1.5 and the four above. Every bad case failed as it
must.
