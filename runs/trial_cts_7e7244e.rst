Trial clock trees and ECO routing on run route-7e7244e's layout
===============================================================

Two questions left open by run ``route-7e7244e`` were taken to its own databases before the next full run: why the
``clk_core`` tree is over its insertion-delay limit, and why the ECO left the nets of its new buffers without a
wire. Each trial ran in a work area of its own with four threads (the clock trees) or one or two (the other
sessions). None of these databases is judged.

Where the ``clk_core`` latency goes
-----------------------------------

The capture clock of the latest sink, ``g_sector[1].u_ring.capture[44]``, read on the routed database with sign-off's
extraction at the slow corner (capacitance x 1.12), stage by stage:

.. list-table::
   :header-rows: 1
   :widths: 50 14 14

   * - Stage
     - Delay (ns)
     - Arrival (ns)
   * - ``clk_core`` port and the root multiplexer ``u_core_clock_mux`` (sg13g2_mux2_2)
     - 0.207
     - 0.207
   * - trunk of five sg13g2_buf_16 at 400 um (pre_cts.tcl)
     - 0.706
     - 0.913
   * - six ``delaybuf_*`` cells that the tree builder put at the register tree's root
     - 0.612
     - 1.525
   * - register tree root and seven levels of sg13g2_buf_16
     - 1.149
     - 2.674
   * - leaf level (0.30 ns of it the wire of an eight-load net)
     - 0.471
     - 3.146 at the ring SRAM's ``A_CLK``
   * - leaf to the capture flop, through the scheduled delay cell (sg13g2_dlygate4sd1_1)
     - 0.333
     - 3.469

The earliest sink, a slot-table flop behind a clock gate, is at 2.392 ns: the gated side reaches its gates through a
tree of its own (five levels and one delay buffer) and then two levels below the gate.

Trials at the clock-tree stage
------------------------------

From run route-7e7244e's placed database, with the clock-tree stage of commit a4c4191. Latency is the mean over
``clk_core``'s register clock pins at the slow corner with placement parasitics, as post_cts.tcl prints it.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Setting
     - Mean latency (ns)
     - Result
   * - as run (trunk at 400 um)
     - 2.758
     - five trunk buffers
   * - ``CTS_TRUNK_DISTANCE`` 800 with ``-delay_buffer_derate 0``
     - 2.603
     - three trunk buffers; the tree builder still inserted 151 delay buffers (CTS-0036), as many as without the
       option, so the option changes nothing in this tool version
   * - as above with ``-sink_clustering_size 16``
     - 2.603
     - the same tree and log as with 8: the setting does not reach the register tree here

Taking the six root delay buffers out again was measured before it was written into the flow: on route-7e7244e's
tree database, the ungated registers' mean latency is 2.782 ns and the gated registers' 2.752 ns (slow corner,
placement parasitics). The buffers therefore match the register tree to the gated branches; without them the
ungated registers would land about 0.6 ns before the gated ones, outside the skew limit of 0.6 ns. The idea was
dropped. Read again on the routed database with the ECO's extraction (capacitance x 1.12 slow, x 0.88 fast), the
4,480 ungated ``clk_core`` registers have a mean latency of 2.778 ns slow and 1.252 ns fast (the scheduled groups
among them), the 14,216 gated ones 2.731 ns and 1.208 ns: the balance holds after routing too.

Decided: ``CTS_TRUNK_DISTANCE`` 800 (commit 0b316f5), 0.155 ns off every sink. The rest of the latency is the depth of
both trees (about eight levels of sg13g2_buf_16 at 0.13 to 0.17 ns each, plus the gated branches below their gates),
which the tree builder's settings tried here do not change. The limit of 2.7 ns is not expected to be met by this
change alone: route-7e7244e's latest sink less 0.155 ns is still 3.31 ns.

Clock slew at the typical corner
--------------------------------

The worst pin, ``g_sector[2].u_correlator.edge_sum[18]`` (359.55 ps at the typical corner on route-7e7244e), hangs on
``clknet_7_14__leaf_core_clock_regs``: a level-7 net of the register tree whose sg13g2_buf_16 drives six leaf
buffers and this one flop, about 350 um from the driver. The tree builder attached the flop to the level above the
leaves. No change was made for it in the next run.

ECO routing of new nets
-----------------------

On route-7e7244e's routed database, a buffer was added on a routed net before ``global_route -start_incremental``, as
the ECO's repair does, and the nets were then handled in three ways inside the incremental window:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Handling inside the window
     - Router's line
     - Guides on the new net
   * - pins disconnected and connected again (the ECO as run)
     - ``rerouting 0 nets``
     - 0
   * - buffer and net created inside the window
     - ``rerouting 1 nets``
     - 3, but the changed net kept its old guides
   * - changed and new nets destroyed and made anew under their names (eco.tcl from commit a4c4191)
     - ``rerouting 4 nets``
     - 3 and 2; both changed nets routed again

The incremental global route takes up only nets created while it is open. eco.tcl now makes every changed net anew
inside the window and stops when a changed net has no guide; that check fails on the first handling ("2 changed
nets have no route guide").

Scheduled delay cells on the routed tree
----------------------------------------

The ECO's choice of each scheduled delay cell's kind (commit 910eacf) was run alone on route-7e7244e's routed
database before its repair, with the ECO's own extraction scaled per corner, two threads. Offsets are the members'
mean arrival less the mean of the ``clk_core`` registers outside the groups (2.736 ns slow, 1.215 ns fast), as the
ECO session measures them; the own clock-tree check reads them 0.01 to 0.03 ns higher.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Choice
     - ring_capture slow (ns)
     - ring_capture fast (ns)
     - store_capture slow / fast (ns)
   * - as built at the clock-tree stage
     - +0.245 to +0.564
     - +0.103 to +0.316
     - +0.233 to +0.377 / +0.105 to +0.170
   * - one kind a step, three rounds, slow corner only
     - +0.148 to +0.371
     - not read
     - not read
   * - every kind tried, smaller larger error of the two corners
     - +0.238 to +0.456
     - +0.104 to +0.272
     - +0.261 to +0.334 / +0.126 to +0.157
   * - as above, and a cell still late as sg13g2_buf_1 taken out
     - +0.148 to +0.371
     - +0.104 to +0.237
     - unchanged
   * - as above, with taking the cell out judged by the arrival at its input (kept)
     - +0.200 to +0.382
     - +0.104 to +0.229
     - +0.261 to +0.334 / +0.126 to +0.157

The plan is +0.30 ns slow and +0.15 ns fast, each within 0.15 ns. The kept choice lands every cell of both groups
inside its window at both corners on this layout.
