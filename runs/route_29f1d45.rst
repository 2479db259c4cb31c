Clock-pin slew rule in the ECO and make signoff
===============================================

``make signoff NUM_CORES=12`` at commit 29f1d45, in the checkout, over the build folder of runs route-7c60ea1 and
route-a213129. The stage hashes of synthesis to the final report were equal to the stamps, and ``make`` printed only
``eco: inputs changed``, so it ran both ECO rounds on route-7c60ea1's routed database, the report, the GDS, the views,
``signoff`` and every own check in one piece. The stages up to the final report were not run again in this run; they
are those of route-7c60ea1, whose inputs have the same content at this commit.

.. image:: route_29f1d45.png
   :alt: routed layout of run route-29f1d45 after the ECO

The rule
--------

Commit 29f1d45 adds one rule to the ECO's first round, after the schedule fit, for the failure that route-a213129
left: clock-pin slew at the typical corner (limit 150 ps), 168.8 ps at two store capture registers behind an
``sg13g2_buf_1`` that the fit kept for them 150 um apart, and a third pin over (runs/route_a213129.rst).

The ECO loads the slow and fast corners only. Before the rule was written, the slew at every ``clk_core`` leaf's and
scheduled cell's loads was read on route-a213129's database in two scratch sessions with the extraction that the
own checks use, one at the slow corner and one at the typical corner (Liberty ``typ_1p20V_25C``, capacitance not
scaled). The typical session read 168.8 ps at the store capture pins, as sign-off did, and 150.3 ps and 147.5 ps at
``u_store.write_data[26]`` and ``[27]``: their leaf, ``ctree_leaf_3134``, sits below the store SRAM beside the
macro's clock pins, and the two registers lie above the macro, so their wire runs round it. Every leaf near those
two registers is under a slot table clock gate; the nearest ungated leaf is 326 um away, below the macro again.
The slow-to-typical ratio of those slews was 1.50 to 1.68 where the driver sets the slew and 1.25 on that leaf, where
the wire does.

The rule estimates each clock pin's typical slew from the slow corner's: the driver's output slew divided by 1.50
and the wire's part (the root of the difference of the squares) by 1.12, the capacitance spread alone, the parts
joined as the root of their squares. A pin over 135 ps (the limit less 10%) is over. A scheduled delay cell over it
takes the kind nearest its plan among those that bring its registers under it, ``sg13g2_buf_2`` and
``sg13g2_buf_4`` included. A register over it on a leaf moves to a leaf within 100 um under the same gate with
fewer than eight loads and an arrival within 0.1 ns; the registers that no leaf takes share a new ``sg13g2_buf_8``
at their centre, driven by their leaf. A scratch session of the first round up to this rule, on route-7c60ea1's
routed database, gave the lines below before the run; the estimates it printed for the other pins checked were
114.7 ps at the store group's other ``sg13g2_buf_1`` (105.5 ps at typical on route-a213129) and 122.0 ps at the
slot table leaf ``ctree_leaf_1328`` (115.6 ps), which the rule leaves alone.

Run
---

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Step
     - Wall time
     - Notes
   * - ECO round 1
     - 32 min
     - as on route-a213129 up to the schedule fit (``store_capture`` +0.205 to +0.437 ns slow). The new rule:
       ``skew_store_capture_659131`` 185 ps estimated, now ``sg13g2_buf_4`` at 60 ps, ``store_capture`` +0.205
       to +0.366 ns slow and +0.107 to +0.172 ns fast; ``u_store.write_data[27]`` and ``[26]`` (194 and 192 ps
       estimated) on ``ctree_leaf_3134`` get ``eco_clock60495`` at (2563.0, 574.0) um. After repair setup +0.229 ns
       slow, hold +0.038 ns fast; 489 routed nets changed.
   * - ECO round 2
     - 28 min
     - read setup +0.219 ns slow and hold +0.045 ns fast on round 1's routes; one driver within 10% of its limit,
       so it repaired: hold +0.050 ns fast, 47 routed nets changed.
   * - report, GDS, views
     - 19 min
     -
   * - ``signoff`` and own checks
     - 52 min
     - ``signoff`` with 11 threads took 35 min, DRC (2,082 s) and LVS (2,048 s) the longest. The whole run took
       2 h 11 min (21:16 to 23:27 UTC).

``signoff``
-----------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 87 s
   OPEN  bench        16 of 17 items passed, 162 s
   OPEN  coverage     1 of 2 items passed, 165 s
   PASS  placement    3 of 3 items passed, 188 s
   OPEN  mutants      0 of 1 items passed, 193 s
   PASS  antenna      1 of 1 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  crossings    8 of 8 items passed, 304 s
   PASS  grid         7 of 7 items passed, 497 s
   OPEN  power        0 of 1 items passed, 687 s
   OPEN  ir           0 of 1 items passed, 687 s
   OPEN  gatesim      18 of 20 items passed, 704 s
   PASS  parasitics   3 of 3 items passed, 922 s
   PASS  electrical   19 of 19 items passed, 938 s
   PASS  macros       15 of 15 items passed, 962 s
   PASS  slack        36 of 36 items passed, 968 s
   PASS  corners      12 of 12 items passed, 973 s
   PASS  exceptions   3 of 3 items passed, 1285 s
   PASS  constrained  19 of 19 items passed, 1285 s
   PASS  clocks       16 of 16 items passed, 1285 s
   PASS  sdc          24 of 24 items passed, 1286 s
   PASS  rtl          6 of 6 items passed, 1622 s
   PASS  routing      6 of 6 items passed, 1704 s
   PASS  lvs          12 of 12 items passed, 2048 s
   PASS  drc          3 of 3 items passed, 2082 s
   OPEN  goals        1 of 3 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=1.7788e+05 die_area_um2=6.1386e+06 core_area_um2=5.9866e+06 cell_area_um2=2.1413e+06
   wire_length_um=7.3696e+06 period_ns=8.333 setup_slack_ns=0.21902 hold_slack_ns=0.050128 timed_endpoints=90063
   exceptions=16 excepted_endpoints=218 max_delays_ns=16.333
   SIGNOFF OPEN homam_sqr (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals;
   not applicable: frozen, rebuilt, levels, faults

From the clocks group's items (report.json):

.. code-block:: text

   slew/func/typ_1p20V_25C: 115.58 ps (at most 150), u_slot_table.g_slot[6].chip[1]$_SDFF_PP0_/CLK; 0 of 19463 pins over
   slew/shift/typ_1p20V_25C: 115.58 ps (at most 150), u_slot_table.g_slot[6].chip[1]$_SDFF_PP0_/CLK; 0 of 19463 pins over

- Every group that ``signoff`` judges passes. What stays open is the pending list alone: the testbench's workload run
  and the groups that need it (coverage, mutants, the workload run at gate level, power, IR drop, the two throughput
  goals). No group failed, so the verdict is SIGNOFF OPEN.
- Clock-pin slew at the typical corner passes at 115.58 ps, on the slot table leaf whose estimate the rule read as
  122.0 ps. The store capture pins and the two store registers are no longer the worst.
- Slack: setup +0.219 ns slow (+0.235 ns on route-a213129, whose store capture cell was slower and whose two store
  registers were clocked earlier), hold +0.050 ns fast in both modes; typical +2.197 ns setup, +0.097 ns hold.
- The figures record passes against ``runs/signoff.csv`` as renewed on route-a213129, so it is not renewed.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Verdict
     - Figure
   * - feed points
     - PASS
     - equal to ``signoff/homam_sqr.power.toml``
   * - ``signoff``
     - FAIL
     - SIGNOFF OPEN, not PASS (above)
   * - scan flush
     - PASS
     - 8 chains, 0 failing
   * - four-state simulation
     - PASS
     - 408 ``clk_ctl`` cycles without an unknown control output
   * - clock tree, slow (views' SPEF)
     - PASS
     - nominal 2.116 ns, skew 0.548 ns outside the groups (limit 0.6; 0.494 ns on route-7c60ea1), latest sink
       2.520 ns (limit 2.7); ``ring_capture`` +0.249 to +0.370 ns, ``store_capture`` +0.222 to +0.404 ns
       (+0.223 to +0.455 ns on route-a213129 with the check's own extraction)
   * - clock tree, fast (views' SPEF)
     - PASS
     - nominal 0.920 ns, skew 0.285 ns, latest sink 1.132 ns at ``u_store.write_data[26]``, one of the two
       registers behind the new buffer; ``ring_capture`` +0.098 to +0.167 ns, ``store_capture`` +0.116 to +0.188 ns
   * - hold-buffer share
     - PASS
     - 1,071 hold buffers, 0.82% of the standard-cell area
   * - reset arcs, slow and fast
     - PASS
     - +2.144 ns slow, +0.683 ns fast
   * - floorplan and scan targets
     - PASS
     - 11 sections
   * - views
     - PASS
     - every mode and corner
   * - measured skew table
     - PASS
     - doc/skew_schedule_measured.rst written from this database

``make signoff`` therefore ended with ``make signoff: 1 failed``, the ``signoff`` line, since it asks for SIGNOFF
PASS.

The skew outside the groups at the slow corner rose from 0.494 to 0.548 ns. The new buffer adds a stage in front
of the two store registers, which at the fast corner are now the latest sinks; which sink is latest at the slow
corner was not read.

Repeat at the release commit
----------------------------

``make signoff NUM_CORES=11`` at commit 695334c, which adds this record and changes the README and the measured
skew table only, over the same build folder: the ECO's stamp was unchanged, so it ran the views, ``signoff`` and the
own checks (1 h 26 min, 23:31 to 00:57 UTC). ``signoff`` gave the same verdict, SIGNOFF OPEN with 23 groups passed
and 7 open, and the same figures line; every own check gave the same verdict and figures as above, and the measured
skew table the same rows. ``.ci/run`` passed beside it from a clone with an empty HOME and three threads in 31 min.

Left open
---------

- The pending list (``signoff/pending``): the workload run and the groups that need it.
- The nominal ``clk_core`` latency, 2.116 ns at the slow corner, stays 0.016 ns over its budget line in the
  Homam-SQR Specification (section Clock tree and skew schedule), which no check judges.
- The clock slew is mended by the ECO, not in the tree: the clock-tree stage's halving of the sinks does not see
  the macros, so it can give one leaf registers on both sides of an SRAM, and the ECO's schedule fit chooses a
  delay cell without a slew limit. The rule of this run reads an estimate of the typical corner, not the corner
  itself; on the four pins compared with the typical scratch session it read 5 to 28% high (185 against 168.8 ps,
  192 against 150.3, 114.7 against 105.5, 122.0 against 115.6).
- The stages up to the final report were not rebuilt from a clean checkout for this run.
