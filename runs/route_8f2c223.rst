Two-round ECO in one make signoff
=================================

``make signoff NUM_CORES=12`` in a clean checkout of commit 8f2c223, with a build folder outside it that held copies
of route-003af38's stages up to the final report and nothing of the ECO. The stage hashes of the checkout (the
content of each stage's scripts, constraints, RTL and ``flow/config.mk`` lines) were equal to the copied stamps, so
``make`` began with the ECO and ran both of its rounds, the report, the GDS, the views, ``signoff`` and every own
check in one piece. This is the run that route-543d7fe could not be: there, round 2 ran by hand after round 1 had
written its database under a wrong name (runs/route_543d7fe.rst).

The layout is route-543d7fe's (same placement, tree and ECO), so its picture is not repeated.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Step
     - Wall time
     - Notes
   * - ECO round 1
     - 74 min
     - ``eco_1.odb`` written under its name. Every line of the round equals route-543d7fe's: 1 net in parts
       (``net54876``), 41 drivers within 10% of their capacitance limit sized up, 2 buffers and 1 tie cell for 6
       macro pins over their slew limit, 59 new buffers sized up, 477 routed nets changed.
   * - ECO round 2
     - 9 min
     - ``eco: round 2 finds nothing to repair``: 0 nets in parts, no driver within 10% of its limit, no macro pin
       over its slew limit, setup and hold met; its input is its result.
   * - report, GDS, views
     - 24 min
     -
   * - ``signoff`` and own checks
     - 54 min
     - ``signoff`` with 12 threads, DRC (2,220 s) and LVS (2,209 s) the longest. The whole run took 2 h 41 min
       (08:35 to 11:16 UTC).

``signoff``
-----------

**SIGNOFF OPEN** (not signed off), as on route-543d7fe: 22 groups passed, none failed. The figures line is
route-543d7fe's, digit for digit.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1883 s
   PASS  lvs          12 of 12 items passed, 2209 s
   PASS  drc          3 of 3 items passed, 2220 s
   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=1.7788e+05 die_area_um2=6.1386e+06 core_area_um2=5.9866e+06 cell_area_um2=2.2571e+06
   wire_length_um=7.559e+06 period_ns=8.333 setup_slack_ns=0.075956 hold_slack_ns=0.044115 timed_endpoints=89759
   exceptions=16 excepted_endpoints=214 max_delays_ns=16.333
   SIGNOFF OPEN homam_sqr (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
   not applicable: lock, frozen, rebuilt, levels, faults

Open are the workload run and the groups that need it, each on its pending row.

Own checks
----------

``make signoff: 2 failed``: the ``signoff`` verdict, which counts only as SIGNOFF PASS, and the clock tree at the
slow corner. Every own check's log, banners and times left out, equals route-543d7fe's second pass line for line,
except the skew table's run name.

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
     - written into the run's checkout as route-8f2c223, and committed with this record

Release run
-----------

``make signoff NUM_CORES=4 SKEW_RUN=route-8f2c223``, once more, in the same checkout moved to the release commit
30c7a3d, over this run's build folder. That commit changes the README, ``runs/`` and the measured skew table, none of
them a stage input, so ``make`` built no stage: it wrote the views again and ran ``signoff`` and every own check.
Wall time 1 h 51 min with four threads (11:19 to 13:11 UTC), DRC 3,788 s and LVS 3,134 s. ``signoff`` ended with
SIGNOFF OPEN, 22 groups passed and none failed, and the same figures line; every own check's log, banners and times
left out, equals this run's, and the skew table it wrote equals the committed one, so the checkout stayed clean.

Left open
---------

- The workload run, and with it coverage, mutants, power, IR drop and the throughput goals (pending rows).
- ``clk_core`` insertion delay and skew at the slow corner (pending row ``clock_tree_insertion``). The flow that
  follows this run builds the tree itself (runs/trial_own_tree_003af38.rst).
