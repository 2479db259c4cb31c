Integration Notes
=================

Homam-SQR is delivered as one hard block for the receiver chip. It is an L-shaped macro whose notch, at the north-east corner, holds the receiver's front end, which drives the sample inputs across the notch's two inner edges. These notes give what the chip needs from the block and what the block assumes of the chip. Ports, registers and reset rules are in the Interface document. Measured figures name the run that made them. They now come from run route-2ab6585, read on the copy of its database whose clock-trunk nets carry names of their own, as sign-off read it. That run's outline predates the fixed one given here (its die is 2922.24 x 2094.12 um), and its figures are replaced when the views are built from the signed-off run.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final database (the Makefile's ``FINAL``), one OpenROAD session for each corner and mode, so that no view takes another corner's delays.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``homam_sqr.gds``
     - the block's layout, Metal1 to TopMetal1, with the SRAM macros merged
   * - ``homam_sqr.lef``
     - abstract: the L's outline as its bounding box with obstructions on Metal1 to TopMetal1 over the L alone, every signal pin, and the supply pins on the TopMetal1 straps
   * - ``homam_sqr_func_slow.lib``, ``homam_sqr_func_fast.lib``, ``homam_sqr_shift_slow.lib``, ``homam_sqr_shift_fast.lib``
     - timing model of each mode at each corner: setup and hold at the inputs, clock-to-output at the outputs, and the clock insertion delays (``min_clock_tree_path`` and ``max_clock_tree_path``) at the clock pins
   * - ``homam_sqr.v``
     - the routed netlist, scan chains included, without fillers and other cells that have no signal pin
   * - ``homam_sqr_slow.spef``, ``homam_sqr_fast.spef``
     - parasitics extracted from the routed layout, wire capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one, as sign-off scales it
   * - ``homam_sqr_func_slow.sdc``, ``homam_sqr_func_fast.sdc``, ``homam_sqr_shift_slow.sdc``, ``homam_sqr_shift_fast.sdc``
     - the constraints of each mode as timed at each corner, in plain SDC

The corners are slow (1.08 V, 125 C, with the SRAMs' 1.08 V, 125 C view) and fast (1.32 V, -40 C, with the SRAMs' 1.32 V, -55 C view).

The block's constraint files take each port budget from the clock arrival at a register of the block near the mean arrival, through a procedure of the installed sign-off tool. The written SDC gives the same time as a plain number: the reference register's late arrival is added to a ``-max`` delay and its early arrival to a ``-min`` delay, each marked ``-source_latency_included``. These numbers therefore differ between the corners. On run route-2ab6585 at the slow corner in the functional mode, the written file and the block's own file gave every input the same arrival and every output the same slack, to the 0.01 ns of the timing report. The SDC names the block's ports and clocks and the library cell ``sg13g2_buf_4`` for the port drivers, and nothing else.

The timing models are written with the block's 5% derates on cells and nets, so their arcs must not be derated again at the chip level. A model has no arc for an input that reaches no register, nor for an output tied to a constant: ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``, ``s_axil_wdata[31:19]`` and ``s_axil_wstrb[3]``, and ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``, which are always zero. ``test_mode`` and ``scan_en`` are constant in both modes and have no arc either. In the ``shift`` models every other port is timed against ``scan_clk``, except the functional clock and reset pins, which shift mode holds or leaves unused. In the ``func`` models ``scan_clk`` has no arc.

``make check-views`` reads the LEF, both models of a corner and a mode's SDC in a fresh session around one instance of the block, for each corner and mode. It compares the outline with the floorplan's constants, the pins of the LEF and of both models with the ports of the RTL, and it requires the SDC to read alone, to leave no input delay, output delay, clock or endpoint missing, and to leave no port without an arc, an insertion delay or a constant, except the listed ones above. ``make signoff`` runs it after the views.

Outline
-------

The die is the rectangle from (0, 0) to (2926.08, 2097.90) um less the notch from (1912.80, 1270.08) to the north-east corner, 1013.28 um wide and 827.82 um high. The core lies 15.36 um inside every vertical edge of the die, the notch's west edge included, and 15.12 um inside every horizontal edge, the notch's south edge included, which puts it on the site (0.48 um) and row (3.78 um) grid.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Corner of the L
     - Die (um)
     - Core (um)
   * - south-west
     - 0, 0
     - 15.36, 15.12
   * - south-east
     - 2926.08, 0
     - 2910.72, 15.12
   * - east end of the notch's south edge
     - 2926.08, 1270.08
     - 2910.72, 1254.96
   * - inner corner of the notch
     - 1912.80, 1270.08
     - 1897.44, 1254.96
   * - north end of the notch's west edge
     - 1912.80, 2097.90
     - 1897.44, 2082.78
   * - north-west
     - 0, 2097.90
     - 15.36, 2082.78

Keep-outs
---------

The notch is free on every layer: the block draws nothing there and its LEF obstructs nothing there, so the front end may use the whole notch up to the notch's edges. Over the L the block occupies Metal1 to TopMetal1, and the LEF obstructs those layers over the whole L, including the 15 um margin between core and die edge. TopMetal2 is left to the chip over the whole block, for its supply straps and any routing. On run route-2ab6585 the block's TopMetal1 straps east of the notch's inner corner end 1.64 um below the notch's south edge, so the chip's TopMetal1 in the notch keeps its spacing to that edge. Signal pins are 0.2 um wide and reach 0.8 um into the die from its edge, and nothing of the chip may overlap them.

Pins
----

Signal pins lie on the die's edges, in the order below, from the first pin to the last. A position is the pin's centre along its edge, for the fixed outline, as the floorplan script places them.

.. list-table::
   :header-rows: 1
   :widths: 20 10 46 24

   * - Edge
     - Layer
     - Ports in order
     - Positions (um)
   * - notch, west edge (x = 1912.80), facing east
     - Metal3
     - ``clk_adc``; then ``adc_mag0[0]`` to ``[15]`` and ``adc_mag1[0]`` to ``[15]``; then ``clk_core``, ``rst_core_n``, ``clk_ctl``, ``rst_ctl_n``, northward
     - y = 1275.12; then 1290.24 to 1342.32 at a pitch of 1.68; then 1354.92 to 1368.78 at a pitch of 4.62
   * - notch, south edge (y = 1270.08), facing north
     - Metal2
     - ``rst_adc_n``; then ``adc_mag2[0]`` to ``[15]`` and ``adc_mag3[0]`` to ``[15]``, eastward
     - x = 1917.60; then 1932.96 to 1992.48 at a pitch of 1.92
   * - south (y = 0)
     - Metal2
     - ``s_axil_awaddr[0..11]``, ``awvalid``, ``awready``, ``wdata[0..31]``, ``wstrb[0..3]``, ``wvalid``, ``wready``, ``bresp[0..1]``, ``bvalid``, ``bready``, ``araddr[0..11]``, ``arvalid``, ``arready``, ``rdata[0..31]``, ``rresp[0..1]``, ``rvalid``, ``rready`` (all ``s_axil_``), eastward
     - x = 1331.52 to 1533.12 at a pitch of 1.92
   * - south
     - Metal2
     - ``clk_sys``, ``rst_sys_n``, ``m_axis_tdata[0..31]``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, eastward, west of the two-port SRAMs
     - x = 2116.80 to 2185.92 at a pitch of 1.92
   * - north of the short leg (y = 2097.90)
     - Metal2
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[0..7]``, ``scan_out[0..7]``, eastward
     - x = 937.92 to 972.48 at a pitch of 1.92

Every port is timed with an ``sg13g2_buf_4`` driver and a 10 fF load. The LEF gives no antenna figures for the pins, so the chip's antenna check sees neither the gates behind an input nor the driver behind an output. The chip protects each net that crosses the block's edge itself, for example with an ``sg13g2_antennanp`` beside each of the block's inputs and beside each gate that the block drives.

Power
-----

The block's supplies, ``VDD`` and ``VSS`` at 1.2 V nominal, are its vertical TopMetal1 straps, 2.2 um wide, at a pitch of 75.6 um for each net, a ``VSS`` strap 37.8 um west of each ``VDD`` strap. On run route-2ab6585 the first ``VSS`` strap lies at x = 27.86 to 30.06 um and the first ``VDD`` strap at x = 65.66 to 67.86 um, with 40 ``VSS`` and 39 ``VDD`` straps. Each runs from 14.90 um to the top of its leg of the core, 2079.22 um in the short leg and 1268.44 um east of the notch's inner corner. The block's grid below them is Metal5 and Metal1, and the notch carries none.

The chip feeds the straps from horizontal TopMetal2 straps at a pitch of 200 um for each net, with the first ``VDD`` strap 50 um and the first ``VSS`` strap 150 um above the block's lower edge. The block's static IR drop is judged with the supply applied where those straps cross the TopMetal1 straps of the same net. ``scripts/power_sources.tcl`` writes these crossings from the floorplan into the sign-off configuration, and ``make signoff`` stops when the committed list no longer matches the floorplan.

The specification allows 2.5% of the supply, 30 mV, of static drop on each rail, and in a hierarchy the drops of the levels add. That 2.5% is the block's share, measured from the TopMetal2 crossings to the cells, and the chip's own grid drop to those crossings comes on top of it. The block's drop was 0.13% (1.55 mV) on run route-4bca67b, with the activity of the testbench's backpressure run in place of the workload run, on a scratch sign-off configuration. That figure is an estimate, see below.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 18 18

   * - Clock
     - Period
     - What the chip must deliver
     - Insertion delay, slow (ns)
     - Insertion delay, fast (ns)
   * - ``clk_core``
     - 8.333 ns
     - the chip PLL's 120 MHz clock
     - 2.953 to 3.750
     - 1.293 to 1.712
   * - ``clk_ctl``
     - 16.666 ns
     - ``clk_core`` divided by 2, rising on every other ``clk_core`` rising edge, in the window below
     - 3.015 to 3.066
     - 1.326 to 1.348
   * - ``clk_adc``
     - 100 ns
     - the front end's clock, forwarded with the samples, asynchronous to the others
     - 1.078 to 1.116
     - 0.445 to 0.472
   * - ``clk_sys``
     - 10 ns
     - the host fabric's clock, asynchronous to the others
     - 0.909 to 0.981
     - 0.374 to 0.429
   * - ``scan_clk``
     - 40 ns
     - the test controller's shift clock, at most 25 MHz, in shift mode only
     - 3.439 to 4.785
     - 1.523 to 2.202

An insertion delay is the model's ``min_clock_tree_path`` to ``max_clock_tree_path`` for a rising edge, from the port to the earliest and the latest register clock pin, with the 5% derates (run route-2ab6585). ``clk_core``'s range includes the two scheduled groups of the Skew Schedule document. ``clk_ctl``'s tree is matched to the nominal ``clk_core`` latency with buffers, which hold the match at both corners. The chip balances its own trees against the block's clock pins with these figures, or with the models themselves.

Paths between ``clk_ctl`` and ``clk_core`` are timed single-cycle in both directions, with no synchroniser, so the phase of ``clk_ctl`` at the block's pin is a requirement on the chip. The block's constraints give ``clk_ctl`` a source latency window for the divider's clock-to-output, measured as the delay from a ``clk_core`` rising edge at the block's ``clk_core`` pin to the coincident ``clk_ctl`` rising edge at its ``clk_ctl`` pin: 0.34 to 0.42 ns at the slow corner and 0.16 to 0.19 ns at the fast one. The chip's divider and its routes to the two pins must keep that delay inside the window at each corner. A divider outside it needs the hold paths between the two clocks timed again.

``clk_adc`` is forwarded with the samples, so the front end launches ``adc_mag*`` on a rising edge of ``clk_adc`` and the block captures them on the next rising edge. Each sample must be valid at the pin 45 ns after the launching edge at the latest and must not change before that edge, whatever the duty cycle. ``clk_sys`` and ``clk_adc`` are asynchronous to every other clock, and the block crosses them through its own synchronisers.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Ports
     - Clock
     - Budget outside the block
   * - ``adc_mag*``
     - ``clk_adc``
     - valid at most 45 ns after the launching rising edge at the pin, held to that edge (0 ns minimum input delay)
   * - ``s_axil_*``
     - ``clk_ctl``
     - 7.5 ns input and output delay, 0 ns minimum
   * - ``m_axis_*``
     - ``clk_sys``
     - 5.0 ns input and output delay, 0 ns minimum
   * - ``scan_*``, every port in shift mode
     - ``scan_clk``
     - 10 ns input and output delay, 0 ns minimum
   * - ``rst_*_n``
     - none
     - asynchronous; only the least length of each reset

The AXI and scan budgets count from the mean clock arrival at the block's registers, so the block's insertion delay is already inside them. The written SDC states them as delays from the clock edge at the pin, for each corner: for example at the slow corner of run route-2ab6585 an ``s_axil_*`` input's delay reads 11.116 ns (``-max``) and 3.223 ns (``-min``) on ``clk_ctl``, and an ``m_axis_*`` output's 3.996 ns and -0.899 ns on ``clk_sys``. In functional mode ``scan_out`` is not timed and the test inputs are held low.

Resets
------

The four resets are active low and asynchronous at the pins. Each is synchronised inside the block in every domain that it clears and is held inactive while ``test_mode`` is high. Their effects and least lengths are given in the Interface document, section Resets: 400 ns for ``rst_core_n`` and ``rst_adc_n``, 100 ns for ``rst_ctl_n`` and ``rst_sys_n``. Each length counts with every clock running, because ``rst_core_n`` and ``rst_ctl_n`` are sampled by ``clk_ctl`` and the ``clk_core`` copies of ``rst_adc_n`` and ``rst_sys_n`` are sampled too. A sampled copy takes effect only once its clock runs.

The order is free. Every reset may be asserted at any time, alone or with the others, and released in any order. At power-up the chip starts every clock, holds all four resets low for at least 400 ns and then releases them. The control port accepts a transfer from the second ``clk_ctl`` cycle after the core leaves reset. Inside the block the path from a reset pin to the first stage of its synchronisers is bounded to one ``clk_core`` period, and the chip's reset wiring needs no timing beyond the least lengths.

Test
----

The block has eight scan chains, from ``scan_in[n]`` to ``scan_out[n]``, of 2,402 to 2,404 flops each (19,230 scan flops and 4 lockup latches on run route-2ab6585). In shift mode the chip holds ``test_mode`` and ``scan_en`` high and every reset input high, and clocks ``scan_clk`` at up to 25 MHz. ``test_mode`` selects ``scan_clk`` at the root of every functional tree and holds every reset inactive, and ``scan_en`` holds every clock gate open. In functional mode ``test_mode``, ``scan_en`` and ``scan_in`` must be held low, and ``scan_out`` shows the last flop of each chain.

Only the shift is a timed mode. A capture cycle, with ``scan_en`` low under ``test_mode``, is clocked by ``scan_clk`` through the functional paths, which no mode of the block's constraints times at 25 MHz, so capture at that rate is not checked.

Estimates
---------

The SRAMs are timed by the kit's Liberty models, an abstract of each macro characterised by its maker, not by an extraction of its layout. Every figure that rests on an SRAM arc is therefore an estimate as good as those models: the ring and store read paths that the skew schedule serves, the hold of the SRAM inputs and their hold buffers, and the SRAM clock pins' load in the insertion delays. The kit's fast SRAM view is characterised at -55 C, while the cells' fast corner is -40 C, so the fast-corner figures on SRAM arcs are estimates of the -40 C behaviour.

Power and static IR drop are read at the typical corner, SRAMs included, and the IR figure above comes from the backpressure run's activity instead of the workload run, which fails (see the pending list). It is an estimate.
