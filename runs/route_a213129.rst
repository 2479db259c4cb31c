ECO rules for the own tree's three sign-off failures
=====================================================

``make eco NUM_CORES=12`` at commit a213129 over route-7c60ea1's build folder: the stages up to the final report
were unchanged, so only the two ECO rounds, the report and the GDS ran, with the rules of commits 5f6004d and a213129
in the first round (runs/route_7c60ea1.rst, section Fixes). The groups that failed on route-7c60ea1 were then judged
by ``signoff run --only`` on the new database, each in its own output folder, and the clock tree by the own check
with its own extraction (``make check-routed``). Views, the full ``signoff`` run and the other own checks were not run
on this database.

A first try of the rules (``make signoff`` at commit bc63690) stopped in round 1 after 13 minutes: the leaves that grew
to ``sg13g2_buf_16`` were fixed cells, so the legalisation left four of them over the ring SRAMs' tie cells
(``DPL-0033``, 9 overlaps). Commit a213129 frees a grown leaf for the legalisation and fixes it again after it; a
session that ran the rules and the legalisation alone on the routed database was then clean.

ECO
---

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Step
     - Wall time
     - Notes
   * - round 1
     - 34 min
     - before repair, with the data inputs' ``scan_clk`` budgets: setup +0.132 ns slow, hold -0.102 ns slow and
       -0.135 ns fast (route-7c60ea1's round 1 read +0.162 and +0.002 ns without them). The rules:
       ``u_ctl_reset_sync.stage[0]`` moved ahead of ``u_ctl_reset_sync.stage[1]`` in its chain, one lockup latch
       behind it; six clock leaves at SRAM clock pins sized to ``sg13g2_buf_16``. Then as before: 32 drivers sized
       up, 6 buffers and 1 tie for 10 macro pins, the groups' delay cells chosen again (``store_capture`` +0.205 to
       +0.437 ns slow, ``ring_capture`` +0.243 to +0.350 ns), 44 new buffers sized up; after repair setup +0.229 ns,
       hold +0.038 ns fast; 487 routed nets changed.
   * - round 2
     - 36 min
     - read setup +0.235 ns slow and hold +0.045 ns fast on round 1's routes; one driver within 10% of its limit,
       so it repaired: hold +0.050 ns fast, 52 routed nets changed.
   * - report and GDS
     - 14 min
     - the whole ``make eco`` took 1 h 24 min (18:36 to 20:00 UTC)

``signoff`` on the failed groups
--------------------------------

``signoff run signoff/homam_sqr.toml -j 11 -D variant=base_eco --only crossings,slack,clocks,constrained,exceptions
--record --out build/signoff-fix`` (14 min):

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 114 s
   PASS  slack        36 of 36 items passed, 525 s
   PASS  constrained  19 of 19 items passed, 865 s
   PASS  exceptions   3 of 3 items passed, 866 s
   FAIL  clocks       14 of 16 items passed, 866 s
           fail slew/func/typ_1p20V_25C: 168.8 ps (at most 150), u_store.store_data[16]$_DFF_PN0_/CLK;
           3 of 19463 pins over
           fail slew/shift/typ_1p20V_25C: 168.8 ps (at most 150), u_store.store_data[16]$_DFF_PN0_/CLK;
           3 of 19463 pins over
   figures: period_ns=8.333 setup_slack_ns=0.23532 hold_slack_ns=0.050128 timed_endpoints=90063 exceptions=16
   excepted_endpoints=218 max_delays_ns=16.333

- Crossings: the moved synchroniser stage passes; no first stage feeds a lockup latch.
- Slack: every mode and corner passes, shift mode included: setup +0.235 ns slow, hold +0.050 ns fast (shift-mode
  hold was -0.137 ns on route-7c60ea1).
- Clock slew at the typical corner still fails, with a new worst pin. ``u_store.store_data[16]`` reads 168.8 ps
  (whether route-7c60ea1's two pins on the SRAM leaf are among the three over was not read): its clock comes from
  ``skew_store_capture_659131``, an ``sg13g2_buf_1`` that the schedule's first-round choice gave the group's two
  registers on that leaf. The choice weighs each kind by its offset at the slow and fast corners only, so a weak
  kind that lands the offset well can still give a slew over the limit at the typical corner, which no session of
  the ECO loads. On route-7c60ea1 that cell had been taken out and its registers clocked from the leaf; with the
  leaf grown to ``sg13g2_buf_16`` (``ctree_leaf_3134``, the store SRAM's leaf) the fit kept it, as an
  ``sg13g2_buf_1`` at (2546.4, 325.1) um between registers at x 2465.8 and 2616.0 um, 150 um apart (read from the
  database after the run). Not fixed in this session.

Own checks on this database
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Check
     - Verdict
     - Figure
   * - scan flush
     - PASS
     - 8 chains, 0 failing, 4 lockup latches (the moved stage shifts as the chain now orders it)
   * - clock tree, slow, own extraction
     - FAIL
     - nominal 2.121 ns, skew 0.494 ns, latest sink 2.575 ns (limit 2.7); ``ring_capture`` +0.249 to +0.371 ns;
       ``store_capture`` +0.223 to +0.455 ns, 0.005 ns past its window of +0.30 +/- 0.15 ns
   * - clock tree, fast, own extraction
     - PASS
     - nominal 0.923 ns, skew 0.248 ns, latest sink 1.120 ns; both groups inside their windows
   * - hold-buffer share
     - PASS
     - 1,071 hold buffers, 0.82% of the standard-cell area

The clock-tree check ran with its own extraction, not with the views' SPEF that ``make signoff`` gives it, so its
figures are not those of route-7c60ea1's check (store group up to +0.404 ns there, with the views' SPEF); the
ECO's own reading of the store group on this database was +0.205 to +0.437 ns.

Figures record
--------------

``runs/signoff.csv`` is renewed: the slack, constrained and exceptions figures from this database (the run above,
``--record``), and cell area and wire length from route-7c60ea1's database (``signoff run --only placement,routing
--record``, run on that database before this ECO replaced it; placement and routing passed). The ECO here changed
the standard-cell area by 196 um2 (0.01%, hold-share check) and 52 routed nets in its second round.

Left open
---------

- Clock-pin slew at the typical corner on the store capture group (168.8 ps, three pins), and the store group's
  latest member 0.005 ns past its window with the check's own extraction. Both come from the first round's choice
  of the group's delay cells, which reads neither the typical corner nor a slew limit.
- Views, the full ``signoff`` run and the other own checks on this database: not run in this session.
