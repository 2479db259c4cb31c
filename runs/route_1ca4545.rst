Fourth routed pass, the current RTL
===================================

The current RTL (``rtl/`` unchanged since commit 2a04654: the correlator's floor rule and the store's copy register
included) was taken to GDS, through the ECO and into ``make signoff NUM_CORES=12`` on branch ``run-fdb9033`` of the
repository, in a checkout of its own with its build folder outside it. Flow settings changed while the run was under
way, each time before the stage that reads them, so the stages ran with these commits:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Stages
     - Commit
     - Notes
   * - synthesis to detailed placement
     - fdb9033
     - no input of these stages changed up to the commits below
   * - clock tree
     - 1a4246e
     - trunk at 800 um, registers on inner tree nets moved to leaves, at most four flops a scheduled delay cell; two
       earlier starts were stopped, the second because it moved 817 registers off leaves that held a dummy load
   * - global and detailed route, GDS
     - 1ca4545
     - Metal5 keeps 10% of its tracks for detailed routing; the first global route, with 15%, ended with 3 cells one
       track over after 30 extra passes and was stopped
   * - ECO
     - 98778af
     - changed nets made anew inside the incremental global route, delay-cell kinds chosen again on the extracted
       wires, repair with 10% slew and capacitance margin
   * - views and ``make signoff``
     - 1ca4545 (Makefile), branch head (scripts)
     - the reset-assertion check of commit bb86c23 came after the start of ``make signoff`` and was run by hand

A clean checkout of the branch head rebuilds the clock tree, since its hash now covers ``skew_plan.tcl``, which holds
the same plan and steps that ``skew_schedule.tcl`` held at 1a4246e.

.. image:: route_1ca4545.png

The colours are those of the README's legend.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Stage
     - Wall time
     - Notes
   * - synthesis to detailed placement
     - 21 min
     - Yosys 3.1 min, global placement 13.3 min; 103,631 cells at global placement, 52.3% of the fixed L core
   * - clock tree
     - 16.3 min
     - trunk of 3 buffers over 1,215 um; 105 registers on inner tree nets, 83 moved to leaves; 17 wide nets split;
       ring capture 256 flops on 71 leaves through 90 delay cells, store capture 32 on 8 through 12; mean
       ``clk_core`` latency 2.638 ns slow (placement parasitics, 2.758 ns on route-7e7244e); 1,118 hold buffers;
       setup +0.043 ns, hold +0.109 slow, +0.034 fast after repair
   * - global route
     - 19.5 min
     - no overflow after 7 extra passes; repair left setup at -0.248 ns with its 0.05 ns margin on 5 endpoints
       (``u_bit_assigner.s9_energy``), 203 hold buffers
   * - detailed route
     - 142 min
     - first pass 73 min to 0 violations, then three rounds of antenna repair and routing (28, 5 and 2 antenna
       nets) to 0 violations and 0 antenna violations; 12 threads
   * - fill, report, GDS
     - 16 min
     -
   * - ECO (``flow/scripts/eco.tcl``)
     - 78 min
     - extraction in a session of its own, delay-cell choice, repair, legalisation, incremental global route of the
       489 changed nets (each with a guide), detailed route 25 min to 0 violations, one round of antenna repair
       (25 nets) and routing 18 min to 0 violations and 0 antenna violations; every net with a load has a wire

ECO figures
-----------

As the ECO session reads them, with its own extraction scaled per corner (0 means met):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Point
     - Setup slow (ns)
     - Hold slow (ns)
     - Setup fast (ns)
     - Hold fast (ns)
   * - routed, before the ECO
     - -0.002
     - +0.116
     - +3.393
     - -0.024
   * - after repair
     - +0.071
     - +0.136
     - +3.393
     - +0.050
   * - after legalisation and global route of the changed nets
     - +0.259
     - +0.045
     - +3.393
     - -0.052

Repair found 19 slew, 60 fanout and 32 capacitance violations (82 buffers in 106 nets, 19 cells resized), one setup
buffer and 20 resized cells, and 85 hold buffers. The last row's estimate comes before detailed routing, on the
changed nets' Steiner trees; sign-off's extraction of the routed result is what counts.

The scheduled delay cells, chosen again on the extracted wires (nominal ``clk_core`` latency 2.626 ns slow, 1.166 ns
fast as this session measures it):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Slow before (ns)
     - Slow after (ns)
     - Fast before (ns)
     - Fast after (ns)
   * - ``ring_capture`` (90 cells)
     - +0.158 to +0.774
     - +0.158 to +0.478
     - +0.079 to +0.498
     - +0.079 to +0.378
   * - ``store_capture`` (12 cells)
     - +0.228 to +0.310
     - +0.262 to +0.335
     - +0.117 to +0.156
     - +0.136 to +0.177

The ring group's latest members are on a leaf that is itself 0.48 ns after the nominal latency at the slow corner:
their delay cell was taken out and they still land 0.028 ns after the window (0.45 ns), and 0.078 ns after it at the
fast corner.

Sign-off before the ECO
-----------------------

``signoff run --only size,equiv,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 3 -D variant=base``,
started when the routed database was streamed, beside the ECO:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figures
   * - size, structure, placement, crossings, antenna, equiv, grid, parasitics, macros, corners, routing
     - PASS
     - 87,340 cells in the netlist that sign-off counts, of 206,000
   * - slack
     - FAIL
     - setup -0.0019 ns slow on 1 endpoint (``u_bit_assigner.s2_chip[5][1]`` to ``s3_overlap[17]``); hold -0.0236 ns
       fast on 6 endpoints from the sample inputs into ``u_capture`` (``adc_mag2[2]`` to ``sample_data[34]``); shift
       hold -0.0064 ns fast on 2 ring SRAM write inputs (``g_sector[0].u_ring.packed_word[44]`` to ``A_DIN[44]``)
   * - electrical
     - OPEN
     - 32 pins over the slow-corner slew limit (worst 3.24 ns on ``_192204_/B2``) and 9 over capacitance (worst 328 fF
       on ``_279924_/Y``), no fanout miss
   * - clocks
     - PASS
     - every item; the clock slew at the typical corner, 10 pins over 150 ps on route-7e7244e, now passes, so the
       pending row failed as one with nothing under it and was removed
   * - drc
     - PASS
     - the kit's main rules, no marker, 4,862 s with three threads beside the ECO
   * - lvs, exceptions, constrained, sdc
     - PASS
     -

The verdict of that partial run was SIGNOFF FAIL, from setup and the clocks row.

Reset assertion
---------------

``scripts/reset_arcs.tcl`` on the routed database before the ECO, each corner extracted in its own session
(runs/reset_assertion_7e7244e.rst for the method):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Direction
     - Slow (ns)
     - Fast (ns)
     - Worst endpoint (slow)
   * - ``clk_core`` reset into ``clk_ctl``, setup / hold
     - -1.657 / +1.939
     - +4.459 / +0.741
     - ``u_regs.s_axil_rdata[5]``
   * - ``clk_ctl`` reset into ``clk_core``, setup / hold
     - -2.257 / +0.951
     - +4.000 / +0.290
     - ``u_bit_assigner.s11_threshold[15]``

Own checks on the ECO's database
--------------------------------

Run by hand on the ECO's database with the views' SPEF while ``make signoff`` ran sign-off, since the target runs them
only after it:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Result
     - Figures
   * - clock tree, slow
     - FAIL
     - nominal 2.768 ns (2.875 on route-7e7244e), earliest 2.555, latest 3.276 ns at
       ``g_sector[0].u_ring.packed_word[8]`` against 2.7 (15,041 of 18,927 sinks over); skew outside the groups
       0.721 ns against 0.6 (0.528 on route-7e7244e); ``ring_capture`` +0.157 to +0.508 ns against +0.30 +/- 0.15;
       ``store_capture`` +0.276 to +0.354 ns, inside
   * - clock tree, fast
     - FAIL
     - nominal 1.230 ns, latest 1.631 ns; skew 0.517 ns; ``ring_capture`` +0.079 to +0.401 ns against +0.15 +/- 0.15;
       ``store_capture`` +0.143 to +0.187 ns, inside
   * - scan flush
     - PASS
     - 8 chains of 2,428 to 2,433 flops traced on the database and shifted in Verilator, none failing
   * - hold share
     - PASS
     - 1,406 hold buffers, 1.02% of the standard-cell area (limit 8%)
   * - reset assertion, slow
     - FAIL
     - -3.053 ns from the ``clk_ctl`` reset into ``g_sector[2].u_correlator.threshold[5]``, -1.632 ns from the
       ``clk_core`` reset into ``u_regs.s_axil_rdata[5]``
   * - reset assertion, fast
     - PASS
     - +3.996 and +4.466 ns setup, +0.522 and +0.743 ns hold

The latest sink outside the groups, and the ring group's latest members, are on ``clknet_leaf_1_core_clock_regs`` in
the ring channel of sector 0. Its capture clock at the slow corner: trunk to 8.996 ns (three buffers), six root delay
buffers to 9.647, seven levels of the register tree to 10.649, then 0.637 ns into the leaf buffer, most of it the
wire of the level-7 net ``clknet_7_2__f``, whose sg13g2_buf_16 drives 469 fF over seven leaf buffers strung along
the channel. The ring channels hold their leaves in a line about 780 um long, and the tree builder does not buffer
those level-7 wires. That one stage makes the skew miss and the ring group's late end; it is the cause to fix next,
in the tree.

``make signoff``
----------------

Sign-off of the ECO's database (variant ``base_eco``) by ``make signoff``, with the pending list of commit acd4b0e.
Groups in the order they ended:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Check
     - Result
     - Figures
   * - design, size, structure, placement, equiv, crossings, grid, antenna, parasitics, corners, exceptions,
       constrained, clocks, sdc, rtl, routing
     - PASS
     - clocks includes the clock slew at the typical corner and the ``scan_clk`` port skew
   * - bench, coverage, mutants, power, ir
     - OPEN
     - the workload run fails as in RTL simulation (20 of 24 slots open at once), so coverage, mutants, power and IR
       drop cannot be judged
   * - gatesim
     - OPEN
     - 18 of 20: every run but the workload run passes on the synthesised and the final netlist
   * - electrical
     - OPEN
     - slew and fanout pass; 6 pins over the 300 fF capacitance limit at the slow corner, worst
       ``u_sample_cdc.read_data[40]`` Q 308.8 fF and ``place47284/X`` 308.7 fF. The ECO repaired 32 capacitance
       violations with 10% margin; its antenna repair, whose diodes sign-off counts as capacitance, came after it
   * - slack
     - FAIL
     - setup +0.037 ns and hold +0.032 ns at the worst corner, met in both modes at every corner; the group fails
       only on the two hold rows of the pending list, which had nothing under them and were removed (commit e192847)
   * - macros, lvs, drc
     - PASS
     - LVS with the SRAMs as the kit's black boxes; DRC with the kit's main rules, no marker
   * - goals
     - OPEN
     - the die-area goal is met; the two cycle goals wait for the workload run
   * - record
     - FAIL
     - ``runs/signoff.csv`` held route-2ab6585's figures (setup -0.173, hold -0.244 ns) and not the five size
       figures; it was written again with ``--record`` (below)

The verdict line::

   SIGNOFF FAIL homam_sqr (not signed off): 19 passed; failed: slack, record; open: bench, coverage, mutants, gatesim, power, ir, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults
   figures: synth_cells=1.7823e+05 die_area_um2=6.1386e+06 core_area_um2=5.9866e+06 cell_area_um2=2.2402e+06 wire_length_um=7.4032e+06 period_ns=8.333 setup_slack_ns=0.037124 hold_slack_ns=0.03184 timed_endpoints=89901 exceptions=16 excepted_endpoints=214 max_delays_ns=16.333

Both failed groups fail on the project's records, not on the design: with the pending list and the figures record
brought up to date, the remaining items are those that stand open in the pending list (the workload run and what
waits for it, and the six capacitance pins).

The own checks that ``make signoff`` ran after sign-off, on the ECO's database (the Makefile of commit 1ca4545, which
did not yet run the reset-assertion check; that check's figures are in the table above):

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Own check
     - Result
     - Notes
   * - power_sources
     - PASS
     - 366 VDD and 334 VSS feed points, as committed
   * - signoff
     - FAIL
     - the verdict above
   * - scan_flush, fourstate
     - PASS
     -
   * - clock_tree_slow, clock_tree_fast
     - FAIL
     - as in the table above: insertion delay and skew at the slow corner, ``ring_capture`` at both corners
   * - hold_share, floorplan, check_views
     - PASS
     - the view check in all four sessions
   * - skew_table
     - PASS
     - wrote the measured table, the same figures as the one committed from the hand run of the same script

``make signoff`` ended with "make signoff: 3 failed" (signoff, clock_tree_slow, clock_tree_fast). The whole run, from
the start of the global route that was kept to the end of the own checks, took 5 h 51 min.

Figures record
--------------

``runs/signoff.csv`` is written by sign-off itself (``signoff run --record``). After the pending list was brought up
to date, ``signoff run --only size,parasitics,slack,record --record -j 12 -D variant=base_eco`` on the same database
passed slack (36 of 36 items) and wrote setup +0.037124 ns, hold +0.03184 ns, the period and 178,233 synthesised
cells into it, in 742 s. A second run, ``--only placement,exceptions,constrained,record --record``, passed those three groups and wrote the
die, core and cell areas, the timed and excepted endpoints (89,901 and 214), the exceptions and the longest
max-delay, in 947 s. The wire length, one figure of the verdict line, is not yet in the record; it comes from the routing
group, which takes 40 minutes, and was not run again, so the record check will still miss it.
