Second routed pass, corrected RTL
=================================

The RTL of commit b09dc9f (the frozen RTL with the two index casts and the counters' carry split of runs/rtl_changes_after_freeze.rst) was taken from synthesis to GDS by ``make signoff NUM_CORES=12 SIGNED_VARIANT=base`` at commit 2ab6585. The make was stopped once the GDS was written, and a part of the sign-off run (timing, electrical limits, clocks, constraints, crossings, structure, equivalence) and the own clock-tree, hold-share, scan-flush and floorplan checks were run on the routed database directly, to land within the session. The rest of the sign-off run (bench, gatesim, coverage, mutants, power, IR drop, placement, grid, routing, antenna, macros, DRC, LVS) was not run on this layout.

.. image:: route_2ab6585.png

Each unit has its own colour; SRAMs are dark grey.

Changes against run route-4bca67b
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cause
   * - store and output FIFO channel of 180 um
     - the corrected netlist's global route (run next-b09dc9f) ended after 1 h 47 min with 923 overflows, all at the west mouth of the 90 um store channel
   * - ring-buffer channels of 130 um
     - with the store channel widened, the mouth of the sectors 2 and 3 ring channel kept 28 overflows after two rounds of 30 congestion iterations; the run was stopped and restarted from the floorplan
   * - three ``sg13g2_dlygate4sd3_1`` on the ``scan_clk`` inputs of the ``clk_adc`` and ``clk_sys`` multiplexers
     - ``scan_clk`` port skew 1.76 ns and stream output hold -1.06 ns in shift mode
   * - ``CTS_BUF_DISTANCE`` 200 um (trunk step kept at 400 um), ``set_max_fanout 8`` in the flow SDC
     - six clock-tree root buffers and four repair buffers over the fanout limit of 8
   * - reset inputs held high by case analysis in shift mode; functional test inputs budgeted from the mean ``clk_core`` arrival
     - shift-mode hold -0.505 ns from the reset inputs; the sdc check's input-delay miss
   * - wire capacitance scaled by 1.12 (slow) and 0.88 (fast) in every stage
     - the flow had repaired nominal wires while sign-off scales its extraction

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Wall time
     - Notes
   * - synthesis to detailed placement
     - 23 min
     - Yosys 4.6 min, global placement 14 min
   * - clock tree
     - 22 min
     - 273 clock gates and 197 clones, trunk of 5 ``sg13g2_buf_16``; ``clk_core`` mean latency 3.35 ns in the flow's estimate, ``clk_ctl`` matched with 23 buffers; 1,723 hold buffers; after repair setup +0.051 ns slow, hold +0.060 ns slow and +0.015 ns fast
   * - global route
     - 32 min
     - pin access 7.5 min; no overflow after 8 congestion iterations; repair ended at setup +0.053 ns and hold +0.050 ns with 95 more buffers and 203 hold buffers
   * - detailed route
     - 144 min
     - 34,784, 7,984, 6,855, 382, 47, 35, 33, 33 and 0 violations with twelve threads; two antenna rounds (29, then 2 violations) each rerouted to 0
   * - final report, GDS
     - 17 min
     - the notch fix of the final-report hook held

Sign-off, part run
------------------

The trunk that ``pre_cts.tcl`` lays gave its nets and buffers one name each (``trunk_1_core_clock`` and so on), which a Verilog netlist cannot hold: Yosys refused the routed netlist, so structure, crossings and equivalence could not run, and the four trunk nets had no parasitics. The part run was therefore made on a copy of the routed database (variant ``base_named``, built by hand in the session) whose four trunk nets carry ``_net`` at the end of their names; nothing else differs. The trunk names its nets apart since commit a4b3546. Run: ``signoff run signoff/homam_sqr.toml -j 12 -D variant=base_named --only parasitics,corners,slack,electrical,clocks,sdc,constrained,exceptions,crossings,structure,equiv --record``, 20 minutes; verdict SIGNOFF FAIL on slack, electrical and clocks, the sdc failure being only its pending row, since removed. Its figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Check
     - Result
     - Figures and cause
   * - structure, equiv, crossings
     - PASS
     - the lockup latches, constant and unread control-port bits listed; the ``scan_out`` entry now matches
   * - parasitics, corners
     - PASS
     -
   * - slack
     - FAIL
     - setup -0.173 ns slow on 2 endpoints (``u_slot_table.copy_select`` to ``u_store.write_data[31]`` and ``[16]``); hold -0.159 ns slow, -0.098 ns typical, -0.064 ns fast on 8 to 14 ring SRAM ``A_DIN`` endpoints, in both modes; shift output hold -0.244 ns slow on 34 of 81 outputs, all ``m_axis_tdata``; recovery and the reset inputs in shift mode now pass
   * - electrical
     - FAIL
     - 204 pins over the slow-corner slew limit (worst 4.28 ns), 14 over capacitance (worst 369 fF), 7 over the fanout of 8 (gate-clone tree roots, worst 32)
   * - clocks
     - FAIL
     - clock slew over 150 ps at the typical corner on 10 of 19,234 pins (worst 351 ps, a ring packer's register), against 86 pins and 472 ps on the first pass; the ``scan_clk`` port skew in shift mode now passes
   * - sdc, constrained, exceptions
     - PASS
     - the test inputs' budget from the mean ``clk_core`` arrival cleared the first pass's sdc miss

Worst setup paths at the slow corner, functional mode, as read again in a session that reproduces sign-off's extraction and timing exactly (the first reading of this record named the second endpoint as a tracker clock gate's enable, which has +0.071 ns)::

    -0.173  u_slot_table.copy_select[19]  -> u_store.write_data[31]
    -0.025  u_slot_table.copy_select      -> u_store.write_data[16]

Own checks, run on the routed database (the same as ``make signoff`` runs them)::

    scan_flush        PASS  8 chains of 2,402 to 2,404 flops, 19,230 scan flops, 4 lockup latches
    clock_tree slow   FAIL  nominal 2.666 ns, earliest 2.406, latest 2.968 outside groups, 3.041 ns overall
                            (6,604 sinks over 2.7 ns); skew 0.562 ns (limit 0.6)
                            ring_capture +0.051 to +0.375 ns (plan +0.30), store_capture +0.190 to +0.307 ns
    clock_tree fast   PASS  nominal 1.166 ns, skew 0.237 ns
                            ring_capture +0.025 to +0.168 ns, store_capture +0.087 to +0.135 ns (plan +0.15)
    hold_share        PASS  1,926 hold buffers, 31,451 um2 of 2,245,110 um2, 1.40% (limit 8%)
    floorplan         PASS  11 sections, utilisation 52.0%, channels 133.7, 130.0 and 180.5 um, 37.5% full at most

Cause and next step
-------------------

The wider channels removed the global-routing overflow, and the flow's repair against scaled wire capacitance brought setup from -0.626 to -0.173 ns and halved the hold buffers. The delay cells on the local trees' ``scan_clk`` inputs took shift-mode output hold from -1.06 to -0.244 ns; the rest needs the stream outputs timed on ``scan_clk`` in the flow's constraints. A clock-tree buffer every 200 um lengthened the ``clk_core`` tree by about 0.67 ns at the slow corner, past the 2.7 ns limit, and did not bound the gate-clone roots' fanout; the next tree goes back to 400 um and splits over-wide root nets after the tree instead. The remaining setup, hold and electrical misses are for the ECO round, which ran through repair, incremental global routing and detailed routing (zero violations) on the first pass's database and was stopped in its antenna round to free the cores.

Not run on this layout: bench, gatesim, coverage, mutants, power, IR drop, placement, grid, routing, antenna, macros, DRC, LVS, and the hand-off views.
