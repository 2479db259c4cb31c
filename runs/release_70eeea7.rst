Release run of release 1.0
==========================

``make signoff NUM_CORES=4 SKEW_RUN=route-cd0d1f3``, once more, from a clean checkout of the release commit 70eeea7,
with its build folder outside the checkout: the build folder of run route-cd0d1f3. The stage hashes that ``make``
compares (the content of each stage's scripts, constraints, RTL and ``flow/config.mk`` lines) were computed for the
checkout at 70eeea7 and were equal to those of route-cd0d1f3, since 70eeea7 differs from the commits of that run
only in the README, ``runs/``, ``doc/skew_schedule*.rst`` and ``signoff/pending``. ``make`` therefore built no stage
again: it wrote the hand-off views from the ECO's database again and ran ``signoff`` and every own check. The skew
table was written with the name of the run whose database it reads (``SKEW_RUN=route-cd0d1f3``), and the checkout
was unchanged afterwards, so the committed table is the one that the release run writes.

Wall time 1 h 43 min with four threads (21:03 to 22:47), of which ``signoff`` took 72 minutes.

``signoff``
-----------

**SIGNOFF OPEN** (not signed off), as on route-cd0d1f3: 21 groups passed, none failed; open are bench, coverage,
mutants, gatesim, power, ir, electrical and goals, each on its pending row. The group verdicts and item counts are
those of route-cd0d1f3 one for one, and the figures line is identical, among them:

.. code-block:: text

   setup_slack_ns=0.050834 hold_slack_ns=0.042458 wire_length_um=7.4029e+06 cell_area_um2=2.24e+06
   die_area_um2=6.1386e+06 synth_cells=1.7823e+05
   SIGNOFF OPEN homam_sqr (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir,
   electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` was not applicable in this checkout, as on route-cd0d1f3: ``signoff`` found no locked limits to compare
with beside it. DRC took 3,702 s here against 2,189 s on
route-cd0d1f3, with four threads against twelve.

Own checks
----------

Each own check's log, less the tool's banner and times, equals route-cd0d1f3's:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Verdict
     - Figure
   * - feed points
     - PASS
     - VDD 366, VSS 334 feed points, equal to the committed list
   * - scan flush
     - PASS
     - 8 chains, 0 failing
   * - four-state simulation
     - PASS
     - 408 ``clk_ctl`` cycles without an unknown control output
   * - clock tree, slow
     - FAIL
     - nominal 2.773 ns, latest sink 3.227 ns against 2.7 ns (15,125 sinks over), skew outside the groups 0.578 ns,
       ``ring_capture`` +0.199 to +0.454 ns against +0.30 +/- 0.15 ns
   * - clock tree, fast
     - PASS
     -
   * - hold-buffer share
     - PASS
     - 1.02%
   * - reset assertion, slow
     - FAIL
     - -3.006 ns into ``g_sector[2].u_correlator.threshold[5]``, -1.785 ns into ``u_regs.s_axil_rdata[5]``
   * - reset assertion, fast
     - PASS
     -
   * - floorplan
     - PASS
     - 11 sections
   * - view check
     - PASS
     - both corners, both modes
   * - skew table
     - PASS
     - written again, equal to the committed table

``make signoff: 3 failed`` (the ``signoff`` verdict, the clock tree and the reset assertion at the slow corner).

Comparison with the README
--------------------------

Every figure that the README gives for route-cd0d1f3 (slack, the open items' figures, the own checks' verdicts and
figures) is the release run's too. The release run adds no new finding.
