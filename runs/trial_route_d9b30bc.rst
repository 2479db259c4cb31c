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

Later reading of the same database found it in the one-corner session, not in the flow. That session called ``read_guides`` before ``estimate_parasitics -global_routing``, which the tool refuses with a warning (GRT-0008), so long signal nets were timed with no wire at all: the net into ``u_store.u_sram.u_macro/A_DIN[20]`` reads 0.126 pF of wire from the routes stored in the database and none after ``read_guides``, its data arrives 0.8 ns early with a 37 ps slew, and the SRAM's slew-dependent hold time rises from 0.871 to 1.023 ns. The session also read the kit's later revision of the cell library, whereas the flow and sign-off read the platform's copy, which moves this hold path by 80 ps and the worst setup path by 0.375 ns. With the stored routes and the platform's library, a one-corner session and the flow's two-corner session agree within 1 ps on the store's write inputs::

    session                                        A_DIN[20] slow   A_DIN[20] fast   setup WNS slow
    one corner, read_guides, kit library               -0.522           -0.313          -0.376
    one corner, stored routes, platform library        +0.235           +0.082          -0.007
    two corners (flow SDC), stored routes              +0.234           +0.082          -0.007
    one corner, C x1.12 slow and x0.88 fast            +0.303           +0.052          -0.486

One real difference remains. Sign-off scales extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, while the flow estimates nominal wires at both, so the flow's setup slack at global route reads about 0.48 ns better than sign-off will. The project's own timing scripts now read the platform's library.

Hold buffers are 1.92% of standard-cell area at global route (``scripts/hold_share.tcl``), against the 8% limit. Global routing had a transient overflow at the east mouth of ring channel 1 (236 cells at iteration 5) and none at the end, with layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above.

Detailed route. Its pin access took 12 minutes. The first iteration ended with 16,603 violations and the second stood at 23,746 when the run was stopped at 30% of it::

    Completing 100% with 16603 violations.
    Completing 30% with 23746 violations.

At that rate the router would not have finished within the session, and the figure gives no sign of convergence yet. The next routing run starts from a placement with the channel mouths relieved and the timing nearer closure.

Not done: detailed route to the end, fill, GDS, DRC, LVS, extraction and the sign-off run.
