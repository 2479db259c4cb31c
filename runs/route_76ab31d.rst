Run route-76ab31d: the release run of the copy roles, the lag read and the empty-bit count
=========================================================================================

Commit 76ab31d carries the RTL of the allocator's group roles, the bit assigner's lag read in S1 and the empty-bit count (runs/rtl_changes_after_freeze.rst). ``make signoff NUM_CORES=12`` ran it in a clean clone from an empty build folder, from synthesis through the two-round ECO, the views, ``signoff`` and every own check, in 4 h 9 min. No layout picture was made of this run.

Result
------

``signoff`` ended with SIGNOFF FAIL: 22 groups passed, and slack, clocks and record failed::

    fail setup/func/slow_1p08V_125C: -0.43448 ns (at least 0), u_allocator.p1_start[1]$_DFF_P_/Q to
         u_allocator.p2_lane_amplitude[0][1]$_DFF_P_/D; 32 of 40556 endpoints miss, by 7.159 ns in all
    fail slew/func/typ_1p20V_25C: 177.06 ps (at most 150), u_slot_table.g_slot[16].amplitude[7]$_DFF_P_/CLK; 7 of 19810 pins over
    fail setup_slack_ns: -0.43448, recorded as 0.23532 (within 0.167)

Hold passed at +0.035 ns. DRC, LVS, antenna, routing, equivalence, crossings, grid, IR drop, power (71.9 mW), the electrical limits and the constraint checks passed. Bench, coverage, mutants and gate-level simulation stay open on their pending rows (the workload run and the resolution run's cases 3a to 3d). The record group failed because the figures of this layout differ from those recorded for release 1.2 and were not written with ``--record``.

Every own check passed but the clock-tree check at the slow corner::

    insertion: 18986 sinks outside groups, nominal 2.123 ns, earliest 1.971 ns, latest 2.484 ns
    skew: 0.513 ns outside scheduled groups (limit 0.600)
    insertion: nominal 2.123 ns against the budget of 2.100 ns
    group ring_capture: 256 sinks, offset mean +0.288 ns, from +0.230 to +0.337 ns, plan +0.300 ns
    group store_capture: 32 sinks, offset mean +0.309 ns, from +0.224 to +0.361 ns, plan +0.300 ns

Setup
-----

The failing paths run from the allocator's p1 registers through the adjacent-sector start compares (24 slots, a 12-bit difference each), the OR of the member's carrier, its decode and the AND-OR of 24 amplitudes into ``p2_lane_amplitude``. Paths launched from ``p2_lane_amplitude`` have +1.36 ns (a scratch session on the ECO's database and its unscaled SPEF). The flow's figures at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage
     - Setup WNS
   * - clock tree, after repair (placement estimate)
     - -0.428 ns
   * - routed, before the ECO (extracted)
     - -1.256 ns
   * - ECO round 1, after repair and placement (estimated)
     - -0.241 ns
   * - ECO round 2, before repair (extracted)
     - -0.447 ns
   * - sign-off
     - -0.434 ns

After the clock-tree stage the path held ten ``sg13g2_buf_1`` in series within 20 um (about 1 ns), inserted by the stage's setup repair; global route's repair removed them. The cause left is the logic depth of p1. Branch ``lane-near`` (commit 9ebba63) makes the start compares in the grant cycle, against the entries of the two sectors beside each slot, and registers them, so that p1 starts its carrier lookup from a register. The twelve bench runs gave the same logs as before it; a bounded equivalence check of the two allocators (SymbiYosys, two slots a sector) was stopped undecided at step 9 after 50 minutes, so it is not a proof, and the change has been through no flow stage.

Not run
-------

No layout picture, no ``--record`` of the figures, and no trial of the allocator change in the flow.
