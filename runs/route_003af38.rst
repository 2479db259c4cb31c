Sixth routed pass: synchronous control reset and the ECO's capacitance sizing
=============================================================================

The RTL with the synchronous control reset (``rtl/`` of commit c0b8030, runs/rtl_changes_after_freeze.rst) and the
ECO of commits 5ea3811 and 487c959 (drivers within 10% of their capacitance limit sized up on the extracted wires;
surplus balance buffers taken out) were taken from the clock tree to GDS, through the ECO and into
``make signoff NUM_CORES=11``, in a clean checkout of commit 003af38 with its build folder outside it. The build folder
already held synthesis, floorplan and placement of the same RTL and flow (their stage hashes equal), so ``make`` ran
from the clock tree on. During the final report stage, before the ECO, the checkout was moved to commit 039bcaa, whose differences
(``scripts/reset_arcs.tcl``, ``formal/``, the ``formal`` target of the Makefile, ``.ci/run``, README, ``doc/`` and
``runs/``) are read by no stage; the stage hashes were computed again and were equal.

This is not a release run: release 1.0 stays on route-cd0d1f3.

.. image:: route_003af38.png

The colours are those of the README's legend.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Stage
     - Wall time
     - Notes
   * - clock tree
     - 16.6 min
     - 274 gates, 138 copies; trunk of 3 buffers over 1,220 um; 101 registers on inner tree nets, 54 moved to leaves;
       ring capture 256 flops on 79 leaves through 103 delay cells, store capture 32 on 10 through 13; mean
       ``clk_core`` latency 2.655 ns slow, ``clk_ctl`` matched to 2.625 ns with 16 buffers (placement parasitics);
       after repair setup +0.032 ns slow, hold +0.037 ns fast
   * - global route
     - 18.2 min
     - no overflow; 9,950,162 um; Metal2 58%, Metal3 54%, Metal4 25%, Metal5 17% of capacity
   * - detailed route
     - 121.8 min
     - 0 violations after 17 passes (89 minutes), then two antenna rounds (36 and 14 diodes) to 0 nets
   * - final report and GDS
     - about 20 min
     -
   * - ECO
     - about 72 min with its report and GDS
     - before: setup +0.119 ns slow, hold -0.034 ns fast; 41 drivers within 10% of their capacitance limit sized
       up, 4 with no larger size left; no surplus balance buffer (mean ``clk_core`` latency 2.622 ns slow); repair
       of 11 slew, 63 fanout and 11 capacitance violations (100 buffers in 82 nets), ring capture +0.219 to +0.382 ns
       slow after the delay cells were chosen again; after repair +0.069 ns setup slow and +0.050 ns hold fast on
       the ECO's own parasitics; 470 routed nets changed; three antenna rounds (97, 4 and 0 diodes)

``make signoff``
----------------

``signoff`` ended with **SIGNOFF FAIL**: 18 groups passed, three failed (parasitics, slack, record) and bench,
coverage, mutants, gatesim, power, ir, electrical and goals stayed open on their pending rows. Passed: design, size,
structure, placement, crossings, antenna, equivalence (``equiv`` and ``rtl``), grid, corners, macros, exceptions,
constrained, clocks, sdc, routing, DRC and LVS.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 111271 loaded nets have no or partial parasitics (unrouted or open?): net54876
   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.050503 ns (at least 0), g_sector[1].u_correlator.cycle[0]$_DFFE_PN0P_/Q
         to g_sector[1].u_correlator.weigh_high[19]$_DFF_PN0_/D; 2 of 39741 endpoints miss, by 0.05428 ns in all
   OPEN  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_store.u_sram.u_macro/A_DIN[8] 0.6312 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_sector[0].u_ring.window[68]$_DFFE_PN0P_/Q 310.2 fF
         fail slew/func/typ_1p20V_25C: 4 pins over; worst g_sector[3].u_ring.u_sram.u_macro/A_BIST_BM[5] 0.5159 ns
         (at most 0.476)
         fail slew/func/fast_1p32V_m40C: 4 pins over; worst g_sector[3].u_ring.u_sram.u_macro/A_BIST_BM[5] 0.4615 ns
         (at most 0.38)
   FAIL  record       13 of 14 items passed
         fail wire_length_um: 7.56e+06, recorded as 7.4032e+06 (within 1.48e+05)
   figures: ... setup_slack_ns=-0.050503 hold_slack_ns=0.044071 ...

Each miss, read on the ECO's database:

- **Setup, -0.051 ns, 2 endpoints.** The path passes ``fanout61586`` (sg13g2_buf_1), which the ECO's design-rule
  repair inserted to split a fanout violation of ``place49214``. It stands at (1214.4, 589.7) um and drives eight
  loads up to about 900 um away: 251 fF, 1.58 ns of slew and 1.28 ns of delay at the slow corner. The ECO reads
  the nets that it changes from placement estimates, which fall short of such a route, so it saw +0.069 ns. It is
  the same cause as the capacitance misses of earlier ECOs, now on a net that the ECO made itself.
- **Parasitics, ``net54876``.** Sign-off's extraction splits the net of ``place54878`` (sg13g2_buf_1, eight loads)
  into two parts: the three loads in the row at y = 1727.46 um (``_277226_``, ``_277227_``, ``_277234_``) have no
  resistive path to the driver in the SPEF. LVS passes, and the net's routing is the detailed router's, equal
  shape for shape in the databases before and after the ECO, which did not touch it. The routed database before the
  ECO, extracted with ``scripts/extraction.tcl`` (as sign-off extracts), gives the same two parts with the same
  resistances, so the split comes with the detailed router's route, not with the ECO. Its cause was not found.
- **Capacitance, 1 pin.** ``g_sector[0].u_ring.window[68]`` at 310.2 fF, against ten pins up to 333.6 fF on
  route-cd0d1f3. The ECO sized up 41 drivers within 10% of their limit; this flop was not among them.
- **Slew at SRAM inputs.** ``u_store`` A_DIN[7] and A_DIN[8] are driven by the flow's hold delay cells
  (``sg13g2_dlygate4sd3_1``), 0.6312 and 0.5956 ns against 0.5952 ns at the slow corner. The A_BIST_BM pins of
  ``g_sector[3].u_ring``'s SRAM hang on one ``sg13g2_tielo`` with eight loads, 0.516 ns against 0.476 ns typical
  and 0.4615 against 0.38 fast. Neither was over on route-cd0d1f3.
- **Record.** The figures record holds route-1ca4545's wire length; this layout's is 2% longer.

Own checks
----------

``make signoff: 2 failed`` (the ``signoff`` verdict and the clock tree at the slow corner), 5 h 20 min in all from
the clock tree on.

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
     -
   * - clock tree, slow
     - FAIL
     - nominal 2.755 ns, latest sink 3.200 ns against 2.7 ns (15,458 sinks over), skew outside the groups 0.681 ns
       against 0.6 ns; ``ring_capture`` +0.230 to +0.445 ns and ``store_capture`` +0.208 to +0.356 ns, inside
       their windows
   * - clock tree, fast
     - PASS
     - nominal 1.217 ns, skew 0.415 ns; ``ring_capture`` +0.116 to +0.300 ns, ``store_capture`` +0.109 to
       +0.179 ns against +0.15 +/- 0.15 ns
   * - hold-buffer share
     - PASS
     - 1,524 hold buffers, 1.10% of the standard-cell area (limit 8%)
   * - reset assertion, slow
     - PASS
     - core reset into ``clk_ctl``: setup +2.262 ns, hold +1.787 ns (the read data's paths from the ``clk_core``
       reset synchroniser over three ``clk_ctl`` periods, proved by ``make formal``); control reset into
       ``clk_core``: setup +5.462 ns at ``u_core_reset_sync``'s input, hold +1.394 ns. The synchronous control
       reset leaves no cleared register between the control reset and the core (-3.006 ns on route-cd0d1f3).
   * - reset assertion, fast
     - PASS
     - setup +5.771 and +7.080 ns, hold +0.694 and +0.496 ns
   * - floorplan
     - PASS
     - 11 sections
   * - view check
     - PASS
     - both corners, both modes
   * - skew table
     - PASS
     - written into the run's checkout under the name of its HEAD at the start of ``make signoff`` (route-039bcaa);
       not committed, since the committed table belongs to release 1.0's run route-cd0d1f3

Next
----

- Read the ECO's new nets from the global route's estimate or from an extraction round before the repair accepts
  them, so that a fanout buffer like ``fanout61586`` is sized or placed for its real wire; or size up every ECO
  buffer whose extracted load lies over half its limit in the round after routing.
- Find where the extraction loses the connection of ``net54876`` that LVS sees, in the shapes between its two
  parts.
- Write the figures record again with ``signoff --record`` once a run passes.
