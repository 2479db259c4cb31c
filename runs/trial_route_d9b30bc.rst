Trial clock tree and global route of RTL d9b30bc
================================================

The placed database of run ``place-d9b30bc`` was taken through clock-tree synthesis, timing repair and global routing in a work area of its own, with six threads, to learn what these stages do on the design before the RTL settles. Detailed routing was started after it with five threads and stopped after about 50 minutes, in its second iteration, so there is no fill, GDS or final DRC count.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Stage
     - Wall time
     - Notes
   * - clock tree
     - 14.5 min
     - tree 52 s, ``clk_ctl`` matched with 19 buffers, setup and hold repair at both corners
   * - global route
     - 47.7 min
     - pin access 12.6 min, routing 5.5 min, repair 24 min, antenna repair

.. list-table:: Figures, slow corner unless named
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Cells
   * - clock tree, before repair
     - -2.343
     - -48.6
     - -1.049
     -
     -
   * - clock tree, after repair
     - -0.479
     - -0.7
     - +0.048
     -
     - 108,937
   * - global route, after repair (flow)
     - +0.025
     - 0
     - +0.050
     - 0
     - 109,630
   * - global route, one corner a session
     - -0.376
     - -9.0
     - -0.522 (fast -0.313)
     - 
     - 

Tool lines::

    Metal2          373082        205769           55.15%             0 /  0 /  0
    Metal3          650714        334042           51.33%             0 /  0 /  0
    Total          2966105        891994           30.07%             0 /  0 /  0
    [INFO GRT-0015] Inserted 285 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

.. image:: trial_cts_d9b30bc.png

Clock buffers are green and hold buffers yellow.

Clock tree. The first tree had a mean ``clk_core`` latency of 4.11 ns at the slow corner. The tree builder takes the clock gates as sinks, clusters them across up to 1.6 mm, builds each gated sub-tree behind them and then pads the ungated registers to match. A buffer distance of 400 um and gates clustered within 150 um gave 2.79 ns. ``scripts/check_clock_tree.tcl`` on that tree reads 3.03 ns nominal with 0.95 ns of skew at the slow corner and 1.61 ns with 0.79 ns at the fast corner, against the limits of 2.7 and 0.6 ns, so it fails. The worst sinks are correlator registers placed about 1 mm from the rest of their gated net, and the root multiplexer is moved to the middle of its sinks, so the port drives about 1.2 mm of wire. The four clock multiplexers were accepted with ``scan_clk`` and the functional clocks on them.

Skew schedule. Without it the ring read path has +0.69 ns and the store read path +0.71 ns of setup slack after the tree, so the planned +0.30 ns offsets are not needed for setup. The groups already arrive 0.14 and 0.04 ns late on average.

Hold. The flow's session, with both corners loaded, reports hold met. A session with one corner loaded and the functional constraints, as sign-off reads them, shows the store's SRAM write inputs failing hold by 0.52 ns at the slow corner and 0.31 ns at the fast one: the SRAM needs 1.02 ns of hold at the slow corner and the data is launched from slot-table flops behind their clock gates. The cause of the difference between the two sessions was not found, and it must be before sign-off.

Hold buffers are 1.92% of standard-cell area at global route (``scripts/hold_share.tcl``), against the 8% limit. Global routing had a transient overflow at the east mouth of ring channel 1 (236 cells at iteration 5) and none at the end, with layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above.

Detailed route. Its pin access took 12 minutes. The first iteration ended with 16,603 violations and the second stood at 23,746 when the run was stopped at 30% of it::

    Completing 100% with 16603 violations.
    Completing 30% with 23746 violations.

At that rate the router would not have finished within the session, and the figure gives no sign of convergence yet. The next routing run starts from a placement with the channel mouths relieved and the timing nearer closure.

Not done: detailed route to the end, fill, GDS, DRC, LVS, extraction and the sign-off run.
