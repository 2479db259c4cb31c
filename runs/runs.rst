Runs
====

Every run that decided something, newest last. Slack is at the slow corner, ``clk_core``, with OCV and uncertainty; at placement it is read with placement parasitics and ideal clocks. Cells are placed instances without fill; "logic cells" are synthesised cells without the buffers that ABC inserts, which the flow removes at the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 10 10 10 10 8 12 14

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (mm2)
     - Cells
   * - ``synth-8slots``
     - 30dc68f
     - synthesis
     -
     -
     -
     -
     -
     - 2.25
     - 111,265 logic, 22,809 flops
   * - ``synth-6slots``
     - 6079f9f
     - global placement
     -
     -
     -
     -
     -
     - 1.88
     - 94,521 logic, 18,887 flops
   * - ``place-d9b30bc``
     - d9b30bc
     - detailed placement
     - -0.91
     - see record
     - not timed
     - 23% of tiles (placer's estimate)
     -
     - 1.69 (synthesis), 1.99 placed
     - 101,263 placed (18,083 flops, 9,756 ties, 13,641 buffers)

   * - ``place-44d236c``
     - 44d236c
     - detailed placement
     - -0.89
     - -35.5
     - not timed
     - placer's estimate: weighted congestion 1.14
     -
     - 1.78 (synthesis), 2.11 placed
     - 98,972 placed (18,898 flops, 1,536 ties, 14,473 buffers)

   * - ``trial-d9b30bc``
     - d9b30bc
     - detailed route, stopped in its second iteration
     - -0.376 (one corner a session)
     - -9.0
     - -0.522 slow, -0.313 fast
     - 0
     - 16,603 after the first iteration
     - 2.12
     - 109,630

   * - ``place-c1be5d8``
     - c1be5d8
     - detailed placement
     - -0.75
     - -33.8
     - not timed
     - placer's estimate: weighted congestion 1.14
     -
     - 1.82 (synthesis), 2.17 placed
     - 101,880 placed (19,128 flops, 1,524 ties, 14,414 buffers)

   * - ``route-4bca67b``
     - 4bca67b
     - GDS and whole sign-off
     - -0.626 (sign-off, extracted)
     - -22.6
     - -0.042 fast, -0.020 slow (func); -1.06 (shift outputs)
     - 0
     - 0 (router), drc see record
     - 2.25
     - 111,464 at global route

   * - ``cts2-4bca67b``
     - 4bca67b
     - detailed route, stopped in its second iteration
     - -0.922 at global route (flow, nominal wires)
     - -3.3
     - met in the flow
     - 0
     - 35,440 after the first iteration
     -
     -

   * - ``next-b09dc9f``
     - b09dc9f
     - global route, stopped with 923 overflows at the store channel's mouth
     - +0.048 after the tree (flow, scaled wires)
     - 0
     - -0.018 fast after the tree
     - 923
     -
     -
     -

   * - ``route-2ab6585``
     - b09dc9f
     - GDS and part of the sign-off run
     - -0.173 (sign-off, extracted)
     - -0.198
     - -0.159 slow, -0.064 fast (func); -0.244 (shift outputs)
     - 0
     - 0 (router), DRC not run
     - 2.25
     - 103,301 at global placement

   * - ``route-7e7244e``
     - b09dc9f
     - GDS, ECO, sign-off on both databases without DRC and LVS
     - met (sign-off, before the ECO)
     - 0
     - -0.0076 fast (func), -0.011 fast (shift), before the ECO; the ECO's database has 189 unrouted nets
     - 0
     - 0 (router, ECO router)
     - 2.22
     - 104,011 at global placement

   * - ``route-1ca4545``
     - 2a04654
     - GDS, ECO, ``make signoff``; sign-off before the ECO without gate level, power and benches
     - -0.0019 (sign-off, before the ECO)
     - -0.002
     - -0.024 fast (func), -0.0064 fast (shift), before the ECO
     - 0
     - 0 (router, ECO router)
     - 1.84 at global placement
     - 103,631 at global placement

   * - ``route-cd0d1f3``
     - 2a04654
     - clock tree to GDS, ECO, ``make signoff`` from a clean checkout (release 1.0); SIGNOFF OPEN
     - +0.051 (sign-off, after the ECO)
     - 0
     - +0.042 fast, after the ECO
     - 0
     - 0 (router, ECO router); DRC and LVS clean
     - 2.24 after the ECO
     - 103,631 at global placement
   * - ``release-70eeea7``
     - 2a04654
     - release run: ``make signoff`` from a clean checkout of the release commit over route-cd0d1f3's build; no stage
       rebuilt; SIGNOFF OPEN, every verdict and figure as route-cd0d1f3
     - +0.051
     - 0
     - +0.042 fast
     - 0
     - DRC and LVS clean
     - 2.24
     -
   * - ``route-003af38``
     - c0b8030
     - clock tree to GDS, ECO with capacitance sizing, ``make signoff`` from a clean checkout; SIGNOFF FAIL
       (setup, parasitics of one net, wire-length record)
     - -0.051 (sign-off, after the ECO)
     - -0.054
     - +0.044 fast, after the ECO
     - 0
     - 0 (router, ECO router); DRC and LVS clean
     - 2.26 after the ECO
     -
   * - ``route-543d7fe``
     - c0b8030
     - route-003af38's routed database through the two-round ECO and ``make signoff`` (round 2 by the Makefile's
       commands after round 1 wrote its database under a wrong name); SIGNOFF OPEN
     - +0.076 (sign-off, after the ECO)
     - 0
     - +0.044 fast, after the ECO
     - 0
     - 0 (router, ECO router); DRC and LVS clean
     - 2.26 after the ECO
     -

   * - ``route-8f2c223``
     - c0b8030
     - the two-round ECO, views, ``signoff`` and own checks in one ``make signoff`` from a clean checkout over
       route-003af38's stages; SIGNOFF OPEN, every figure as route-543d7fe
     - +0.076 (sign-off, after the ECO)
     - 0
     - +0.044 fast, after the ECO
     - 0
     - 0 (router, ECO router); DRC and LVS clean
     - 2.26 after the ECO
     -
   * - ``route-7c60ea1``
     - c0b8030
     - the own ``clk_core`` tree (trial_own_tree_003af38, D) through the two-round ECO and ``make signoff``; SIGNOFF
       FAIL (crossings, shift hold, clock slew at typical, record); every own check passes, the clock tree at both
       corners
     - +0.218 (sign-off, after the ECO)
     - 0
     - -0.137 fast, shift mode (+0.050 fast in the functional mode)
     - 0
     - 0 (router, ECO router); DRC and LVS clean
     - 2.14 after the ECO
     -
   * - ``route-a213129``
     - c0b8030
     - route-7c60ea1's routed database through the ECO with the scan-link, clock-leaf and shift-input rules;
       ``signoff --only`` on the failed groups: crossings, slack, constraints and exceptions pass, clock slew at
       typical fails (168.8 ps); figures record renewed
     - +0.235 (sign-off, after the ECO)
     - 0
     - +0.050 fast, both modes
     - 0
     - not run
     - 2.14 after the ECO
     -
   * - ``route-29f1d45``
     - c0b8030
     - route-7c60ea1's routed database through the ECO with the clock-pin slew rule, and ``make signoff``; SIGNOFF
       OPEN, 23 groups passed, none failed, only the pending list open (release 1.2); every own check passes
     - +0.219 (sign-off, after the ECO)
     - 0
     - +0.050 fast, both modes
     - 0
     - 0 (router, ECO router); DRC and LVS clean
     - 2.14 after the ECO
     -
   * - ``trial-42e1cc5``
     - c0b8030
     - route-7c60ea1's floorplan through the clock tree and global route with the stage rules of 42e1cc5, in two
       trials (runs/trial_stage_rules_42e1cc5.rst)
     - -0.034 (global route, after repair)
     - -0.0
     - +0.043 fast (clock-tree stage)
     - 0
     - not run
     -
     -
   * - ``route-f50857c``
     - c0b8030
     - release 1.3's ``make signoff`` from an empty build folder: synthesis through the final report and into the
       ECO's first round, where the session ended; no ``signoff`` verdict; the clock-tree check before the ECO read
       the skew at 0.632 ns (limit 0.6) (runs/route_f50857c.rst)
     - -0.034 (global route, after repair); +0.078 (ECO session, before its repair)
     - 0
     - +0.008 fast (ECO session, before its repair)
     - 0
     - not run
     -
     -

   * - ``trial-47dbcc2``
     - c0b8030
     - route-f50857c's placement rebuilt at 47dbcc2, through the clock tree and global route, unchanged and with the
       drive splits and trunk end of 9b8e187; no detailed route (runs/trial_split_drive_47dbcc2.rst)
     - -0.034 unchanged, -0.196 with both changes (global route, after repair, on parasitics that leave loads unjoined)
     - -0.0, -0.5
     - +0.044 fast (clock-tree stage)
     - 0
     - not run
     -
     -

   * - ``route-4cf58f6``
     - 4cf58f6
     - ``make final`` from an empty build folder with the first versions of the copy roles, the lag read and the
       empty-bit count, and the tree's drive splits and trunk end; no ECO or ``signoff`` run; the clock-tree check
       before the ECO read the skew at 0.450 ns and the nominal latency at 2.114 ns (runs/route_4cf58f6.rst)
     - -0.992 (final database before the ECO, ``signoff --only slack``)
     -
     - -0.008 fast (before the ECO)
     - 0
     - router 0
     - 2.20
     - 114,690
   * - ``route-76ab31d``
     - 76ab31d
     - ``make signoff`` from an empty build folder in a clean clone, through the ECO, views, ``signoff`` and every
       own check; SIGNOFF FAIL on setup (allocator p1), typical clock-pin slew (177.1 ps) and the record; the
       clock-tree check read the nominal latency at 2.123 ns (runs/route_76ab31d.rst)
     - -0.434
     - -7.159
     - +0.035
     - 0
     - clean
     - 2.22
     - 90,833 (signoff's count)
   * - ``route-da959d3``
     - da959d3
     - ``make signoff`` from an empty build folder in a clean clone, through the ECO, views, ``signoff`` and every
       own check; SIGNOFF FAIL on the rtl check (48 ``p1_beside`` flops unmatched by name) and on the pending rows
       of setup and clock-pin slew, which both passed; the four-state simulation could not build and the clock-tree
       check read the nominal latency at 2.106 ns (runs/route_da959d3.rst)
     - +0.056
     - 0
     - +0.011
     - 0
     - clean
     - 2.23
     - 117,188 (signoff's count)
   * - ``route-8faa5d0``
     - 8faa5d0
     - ``make signoff`` from an empty build folder in a clean clone, through the ECO, views, ``signoff`` and every
       own check; SIGNOFF FAIL on the rtl check (the allocator's ``carrier`` words held different slots in
       synthesis and in the check's reading) and on one net over the slow corner's slew limit (2.637 ns against
       2.507); the clock-tree check read the nominal latency at 2.207 ns and the skew at 0.665 ns
       (runs/route_8faa5d0.rst)
     - +0.057
     - 0
     - +0.043
     - 0
     - clean
     - 2.22
     - 116,948 (signoff's count)
   * - ``route-7b39524``
     - cac99dd
     - ``make signoff`` from an empty build folder in a clean clone, through the ECO, views, ``signoff`` and every
       own check; SIGNOFF OPEN, 24 groups passed, none failed (the rtl check with the ``[[retimed]]`` list); the
       clock-tree check failed at the slow corner, nominal latency 2.118 ns and skew 0.653 ns
       (runs/route_7b39524.rst)
     - +0.065
     - 0
     - +0.049
     - 0
     - clean
     - 2.22
     - 116,912 (signoff's count)
   * - ``route-7a73d0c``
     - 7a73d0c
     - ``make signoff`` from an empty build folder in a clean clone, ended by the session in its ``signoff`` step;
       on the final database ``signoff --only slack`` failed setup by 0.264 ns and the clock-tree check passed at
       the slow corner, skew 0.567 ns (runs/route_7a73d0c.rst)
     - -0.264
     - not read
     - +0.043
     - 0
     - not run
     -
     -
   * - ``trial-e0abbb9``
     - 7b39524
     - route-7b39524's placement through the clock tree and global route with the level buffers on the shortest
       paths and the gates beside their drives; at global route the clock-tree check read the nominal latency at
       2.035 ns and the skew at 0.422 ns (2.176 and 0.612 ns on route-7b39524's own global route); no detailed route
       (runs/trial_level_paths_7b39524.rst)
     - -0.086 (global route, after repair)
     - -0.1
     - +0.050 (global route, after repair)
     - 0
     - not run
     -
     -
   * - ``route-e81f891``
     - 7a73d0c
     - ``make signoff`` from an empty build folder in a clean clone, the third ECO round at 558813c's ECO, through
       ``signoff``; SIGNOFF FAIL, 23 groups passed (the rtl check with no ``[[retimed]]`` list), slack failed by
       0.402 ns at the bit assigner's energy sum; every own check run beside it passed, the clock tree at both
       corners (runs/route_e81f891.rst)
     - -0.402
     - not read
     - +0.051
     - 0
     - clean
     - 2.24
     - 189,860 (synthesised)
   * - ``route-558813c``
     - bbc020e
     - global route, stopped in detailed routing (runs/route_558813c.rst)
     - +0.007 (global route, after repair)
     - 0.0
     - +0.051 (global route, after repair)
     - 0
     - not run
     -
     -
   * - ``route-b4c115d``
     - b4c115d
     - ``make signoff`` from an empty build folder in a clean clone, in its third ECO round when recorded; after
       the second round the ECO's own extraction read the figures given (runs/route_b4c115d.rst)
     - +0.081 (ECO's extraction)
     - 0.0
     - +0.050 (ECO's extraction)
     - 0
     - not run
     -
     -
   * - ``route-ee02a00``
     - ee02a00
     - ``make signoff`` from an empty build folder in a clean clone, detailed route with no violation, before
       its final report when recorded (runs/route_ee02a00.rst)
     - -0.043 (global route, after repair)
     - -0.1
     - +0.050 (global route, after repair)
     - 0
     - not run
     -
     -

Records
-------

.. toctree::
   :maxdepth: 1

   size_and_slots
   place_d9b30bc
   place_44d236c
   trial_route_d9b30bc
   place_c1be5d8
   route_4bca67b
   route_2ab6585
   route_7e7244e
   workload_floor
   workload_attempt2
   trial_cts_7e7244e
   reset_assertion_7e7244e
   route_1ca4545
   trial_tree_buffers_1ca4545
   reset_assertion_1ca4545
   route_cd0d1f3
   release_70eeea7
   route_003af38
   trial_gate_split_003af38
   route_543d7fe
   route_8f2c223
   trial_own_tree_003af38
   route_7c60ea1
   route_a213129
   route_29f1d45
   clock_tree_history
   ir_drop_29f1d45
   workload_attempt4
   trial_stage_rules_42e1cc5
   route_f50857c
   trial_split_drive_47dbcc2
   route_4cf58f6
   route_76ab31d
   route_da959d3
   route_8faa5d0
   route_7b39524
   route_7a73d0c
   peak_window_trial
   trial_level_paths_7b39524
   rtl_changes_after_freeze
   route_e81f891
   route_558813c
   one_bit_takeover_trial
   route_b4c115d
   suspect_peak_trial
   route_ee02a00
