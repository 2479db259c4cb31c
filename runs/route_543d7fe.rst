Two-round ECO on route-003af38's routed database
================================================

Route-003af38's routed database (RTL c0b8030, commit 003af38's flow through the final report) taken through the
two-round ECO of commits a42ea19 to 543d7fe and through ``make signoff NUM_CORES=12``, in a clean checkout with the
build folder of route-003af38 outside it. Every stage up to the final report had the stage hashes of route-003af38
(computed for the checkout and compared with the build folder's stamps), so no stage before the ECO ran again. The run
takes its name from commit 543d7fe, the first at which the ECO's two rounds run as committed.

This is not a release run: release 1.0 stays on route-cd0d1f3.

.. image:: route_543d7fe.png

The colours are those of the README's legend. The placement is route-003af38's.

What changed, and why
---------------------

Each change answers a miss of route-003af38 (runs/route_003af38.rst), read on that run's databases:

- **Setup, -0.051 ns.** The ECO's fanout repair had inserted ``fanout61586``, an ``sg13g2_buf_1``, and read its
  900 um net from placement estimates (251 fF extracted; the ECO saw +0.069 ns). The ECO now runs in two sessions:
  the second extracts the first's routes as sign-off does and repairs again where they miss a limit. Each buffer that
  a round adds also takes the smallest size whose capacitance limit is at least four times its estimated load.
- **Parasitics, ``net54876``.** OpenROAD's extraction first orders each net's routed shapes into a tree. Run alone
  on route-003af38's routed database, that ordering gives the net two trees: the one that reaches ``_277234_``,
  ``_277226_`` and ``_277227_`` ends at (1301.28, 1725.36) um on Metal2, a point where five shapes of the driver's
  tree meet (Metal2 down, up and to the right, a Via2 and a Via1 to ``_277217_``), without a junction to it. The
  layout connects them (LVS passes). The ECO now finds every net whose extraction leaves its pins in more than one
  resistive network (``flow/scripts/spef_splits.tcl``) and routes it again. On route-003af38's extraction it finds
  ``net54876`` and no other.
- **Slew at SRAM inputs.** Design-rule repair estimates each net it visits again from its Steiner tree, so it never
  saw the extracted slew at two store SRAM data inputs behind hold delay cells or at a ring SRAM's BIST pins on one
  eight-load tie cell; the ECO's own extraction read them as sign-off did (0.6311 against 0.6312 ns). A macro pin
  over its slew limit now gets an ``sg13g2_buf_4`` beside its driver, or, behind a tie cell, a tie of its own for
  every four loads.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Step
     - Wall time
     - Notes
   * - ECO round 1
     - 72 min
     - ``make signoff`` in a checkout of 2176d36, moved to 34ceccf (the figures record's new wire length, which no
       stage reads) before the ECO had read its inputs. Before: setup +0.119 ns slow, hold -0.034 ns fast; 1 net in
       parts (``net54876``); 41 drivers within 10% of their capacitance limit sized up; 6 macro pins over their slew
       limit: ``u_store`` A_DIN[7] and A_DIN[8] got buffers, the tie on ``g_sector[3].u_ring``'s A_BIST_BM pins was
       split; design-rule repair 9 slew, 63 fanout and 11 capacitance violations (100 buffers in 80 nets), of which
       59 new buffers were sized up for their estimated load (up to 258 fF); 25 hold buffers; +0.088 ns setup slow
       and +0.050 ns hold fast on the ECO's parasitics; 477 routed nets changed; detailed route to 0 violations, three
       antenna rounds (51, 3, 0 nets).
   * - the miss
     -
     - Round 1 wrote its database under the name of a net's handle instead of ``eco_1.odb``: a loop of the
       surplus-buffer section sets a variable ``output`` to a net, which had overwritten the output path. The flow's
       run target pipes the session into tee, which hides exit status, so ``make`` went on to round 2, which stopped
       on the missing file. Commit 543d7fe names the path apart and makes each round's database a condition of the
       next step. Round 1's database was moved to its name; the clash changed only the path it was written to.
   * - ECO round 2, report and GDS
     - 24.5 min
     - The Makefile's own commands for round 2, ``do-6_report`` and ``do-gds`` at commit 543d7fe. Round 2 read the
       routes of round 1: 0 nets in parts, setup +0.076 ns slow, hold +0.044 ns fast, no driver within 10% of its
       capacitance limit, no macro pin over its slew limit, so it found nothing to repair and its input is its result.
   * - ``make signoff``, first pass
     - 63 min
     - At 543d7fe. ``make`` found the ECO's database up to date and wrote the views, then ran ``signoff`` and the own
       checks: SIGNOFF FAIL, only because the electrical group's pending row no longer covered any miss
       (``nothing fails under the pending row homam_sqr:electrical:*: remove the row``). Commit 88928ab removed it.
   * - ``make signoff``, second pass
     - 64 min
     - At 88928ab, ``SKEW_RUN=route-543d7fe``: views, ``signoff`` and the own checks again on the same database.
       ``signoff`` took 36 minutes with 12 threads, DRC (2,151 s) and LVS (2,090 s) the longest.

``signoff``
-----------

Second pass: **SIGNOFF OPEN** (not signed off), 22 groups passed and none failed. The figures line equals the first
pass's.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 801 s
   PASS  electrical   19 of 19 items passed, 802 s
   PASS  slack        36 of 36 items passed, 813 s
   PASS  routing      6 of 6 items passed, 1676 s
   PASS  lvs          12 of 12 items passed, 2090 s
   PASS  drc          3 of 3 items passed, 2151 s
   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=1.7788e+05 die_area_um2=6.1386e+06 core_area_um2=5.9866e+06 cell_area_um2=2.2571e+06
   wire_length_um=7.559e+06 period_ns=8.333 setup_slack_ns=0.075956 hold_slack_ns=0.044115 timed_endpoints=89759
   exceptions=16 excepted_endpoints=214 max_delays_ns=16.333

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - route-003af38
     - route-543d7fe
   * - setup, slow (func / shift)
     - -0.051 ns, 2 endpoints
     - +0.076 ns / +17.071 ns
   * - hold, fast / typical / slow
     - +0.044 / +0.083 / +0.162 ns
     - +0.044 / +0.078 / +0.157 ns
   * - parasitics
     - ``net54876`` partial
     - every loaded net extracted whole
   * - slew, capacitance, fanout
     - 4 SRAM pins over slew, 1 pin over capacitance (310.2 fF)
     - none over, at every corner
   * - wire length
     - 7,560,046 um (record 7,403,180)
     - 7,559,010 um (record 7,560,050)
   * - placed cells, cell area
     - 113,047; 2,256,803 um2
     - 113,038; 2,257,066 um2

Open groups are those of the workload run (bench, coverage, mutants, gatesim, power, ir, goals), each on its pending
row. DRC, LVS, routing, antenna, equivalence with the synthesised netlist and with the RTL, grid, macros, placement,
crossings, clocks, corners, constraints, exceptions and SDC pass.

Own checks
----------

``make signoff: 2 failed`` in both passes: the ``signoff`` verdict, which counts only as SIGNOFF PASS, and the clock
tree at the slow corner. Every own check gave the same lines in both passes, banners and times left out.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Verdict
     - Figure
   * - feed points
     - PASS
     - equal to the committed list
   * - scan flush
     - PASS
     - 8 chains, 0 failing
   * - four-state simulation
     - PASS
     - 408 ``clk_ctl`` cycles without an unknown control output
   * - clock tree, slow
     - FAIL
     - nominal 2.755 ns, latest sink 3.184 ns against 2.7 ns (15,459 of 18,927 sinks over), skew outside the groups
       0.663 ns against 0.6 ns; ``ring_capture`` +0.229 to +0.428 ns and ``store_capture`` +0.208 to +0.357 ns,
       inside +0.30 +/- 0.15 ns
   * - clock tree, fast
     - PASS
     - nominal 1.217 ns, latest sink 1.508 ns, skew 0.405 ns; ``ring_capture`` +0.115 to +0.291 ns,
       ``store_capture`` +0.109 to +0.179 ns against +0.15 +/- 0.15 ns
   * - hold-buffer share
     - PASS
     - 1,524 hold buffers, 1.10% of the standard-cell area (limit 8%)
   * - reset assertion, slow
     - PASS
     - core reset into ``clk_ctl``: setup +2.262 ns, hold +1.787 ns; control reset into ``clk_core``: setup
       +5.466 ns, hold +1.394 ns
   * - reset assertion, fast
     - PASS
     - setup +5.771 and +7.081 ns, hold +0.694 and +0.496 ns
   * - floorplan
     - PASS
     - 11 sections
   * - view check
     - PASS
     - both corners, both modes
   * - skew table
     - PASS
     - written into the run's checkout as route-543d7fe; the committed table stays release 1.0's (route-cd0d1f3)

The clock tree is route-003af38's, and the ECO chose the scheduled delay cells' kinds as route-003af38's ECO did (the
same offsets in its log). The skew outside the groups moved from 0.681 to 0.663 ns; the ECO's signal nets are the only
difference, and which of them moved it was not read. Insertion delay and skew stay open on their pending row.

Left open
---------

- The workload run, and with it coverage, mutants, power, IR drop and the throughput goals (pending rows).
- ``clk_core`` insertion delay and skew at the slow corner (pending row ``clock_tree_insertion``).
- ``make signoff`` did not run the two ECO rounds in one piece: round 1 ran under it at 2176d36, round 2 by the
  Makefile's commands at 543d7fe. A run from the clock tree on, in one ``make signoff``, has not been made with this
  ECO.
