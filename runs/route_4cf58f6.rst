Run route-4cf58f6: the first mends of the copy roles, the lag read and the empty-bit count, to the routed database
===================================================================================================================

Commit 4cf58f6 carries the first versions of three RTL changes (the allocator's group roles as of commit cabfc50, the bit assigner's lag read of d0ccf83 and the empty-bit count of 003e04a, runs/rtl_changes_after_freeze.rst), the clock-tree stage's drive splits at SRAMs and trunk end of 9b8e187 (runs/trial_split_drive_47dbcc2.rst), and a change of the scan stitch. ``make final NUM_CORES=8`` ran it from an empty build folder in a clone of that commit, to the final report and GDS, without the ECO, the views or ``signoff``'s whole run. Its purpose was to see the changed RTL and the tree on routed wires before a release run. The allocator was reworked and its tie order changed after this commit (commits 7eb6a54 and 9905c80), and the empty-bit rule was changed after the review (design review DR-49 and DR-50), so this layout is not that of the present RTL.

.. figure:: route_4cf58f6.png

   Routed database before the ECO, coloured by unit as in the README.

Scan stitch
-----------

The first attempt stopped in global placement::

    Error: global_place.tcl, 78 scan_stitch: u_ctl_reset_sync.stage\[0\]$_DFF_P_ ends its tree's part of chain 4
    and u_ctl_core_reset_sync.stage\[0\]$_DFF_P_ cannot take its place

The changed netlist placed two synchroniser first stages last in ``clk_ctl``'s part of chain 4, and the stitch's rule swapped a first stage only with the flop just before it. The stitch now takes the nearest earlier flop of the same tree that is not a first stage itself; here ``u_ctl_reset_sync.stage[1]`` changed places with ``stage[0]``.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage (eight threads)
     - Wall time
   * - synthesis and floorplan
     - 2 min
   * - global placement with the stitch, resizing and detailed placement
     - 7 min
   * - clock tree, skew schedule and repair
     - 10 min
   * - global route with repair and antennas
     - 15 min
   * - detailed route, no antenna round after it
     - 1 h 03 min
   * - fill, final report and GDS
     - 17 min

Detailed route found no antenna violation after its first pass (130 diodes), where route-f50857c needed four rounds of antenna repair (1 h 40 min with ten threads). Global route ended without overflow.

Clock tree
----------

The tree stage split three drives at SRAMs and no leaf (the placement differs from route-f50857c's), and moved the last trunk buffer from (1502, 1003) to (1636, 1149) um, the longest wire to the top level from 1,455 to 1,169 um. ``scripts/check_clock_tree.tcl`` read the routed database (``5_route.odb``, its own extraction) as the ECO would be handed it:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Clock-tree check before the ECO, slow corner
     - route-f50857c
     - route-4cf58f6
   * - nominal latency (budget 2.10 ns)
     - 2.132 ns
     - 2.114 ns
   * - skew outside the groups (limit 0.6 ns)
     - 0.632 ns
     - 0.450 ns
   * - latest sink outside the groups
     - 2.581 ns, ``u_store.write_data[27]``
     - 2.410 ns
   * - latest sink (limit 2.7 ns)
     - not read
     - 2.676 ns, ``g_sector[2].u_ring.capture[43]``
   * - ring group, store group (plan +0.30 ns)
     - not read
     - +0.332 to +0.562 ns, +0.226 to +0.511 ns

At the fast corner the check passed: skew 0.236 ns, nominal 0.918 ns, both groups inside their windows. At the slow corner the groups land late, which the ECO's refit of the schedule mends on every layout so far (runs/route_f50857c.rst), and the nominal latency is 0.014 ns over its budget.

Timing before the ECO
---------------------

``signoff run --only slack,parasitics,electrical -D variant=base`` on the final database, before any ECO::

    fail setup/func/slow_1p08V_125C: -0.99228 ns (at least 0), u_bit_assigner.s7_sector[0]$_DFF_P_/Q to
         u_bit_assigner.s8_samples[35]$_DFF_P_/D; 13 of 40541 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.007636 ns (at least 0), u_out_fifo.write_record[3]$_DFFE_PN0P_/Q to
         u_out_fifo.u_sram.u_macro/A_ADDR[6]; 2 of 40511 endpoints miss
    fail slew/func/slow_1p08V_125C: 43 pins over; worst _199298_/B1 3.079 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst place50445/X 330.4 fF (at most 300)

The setup miss is one net: ``u_bit_assigner.s7_sector[0]``, a ``sg13g2_sdfrbpq_1`` driving 285 fF (1.47 ns slew), and a ``sg13g2_nand2_1`` behind it driving 326 fF (3.0 ns slew) to the S8 sample registers. Global route's repair left them, and it times on the flow's global-route parasitics, in which many nets' loads have no resistive path to their drivers (runs/trial_split_drive_47dbcc2.rst). The ECO repairs design rules and timing on extracted wires and has mended such nets on earlier layouts (runs/route_543d7fe.rst); it was not run here.

Not run
-------

The ECO, the views, ``signoff``'s other groups and every own check but the clock tree's. The layout carries RTL that was changed again after it, so it judges the tree and the flow's stages, not the release.
