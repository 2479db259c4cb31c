Clock-gate copies, clustering levels and a clk_core pin at the notch, at the clock-tree stage
=============================================================================================

The branch latencies of run route-1ca4545 (runs/trial_tree_buffers_1ca4545.rst) pointed at the correlators' line
gates, with up to 562 registers behind one gate copy, as the branches that every other branch is padded to. This
trial split every gate copy further, so that none drives more than 64 registers.

Change tried
------------

``flow/scripts/pre_cts.tcl`` splits each clock gate's registers into compact groups and places one gate copy at each
group's centroid; a group was split only while its registers spread wider than ``CTS_GATE_SPAN`` (600 um). The trial
also split a group, at its widest gap or at the median along its longer side, while it held more than 64 registers
(``CTS_GATE_SINKS = 64``). Everything else was as at commit 003af38.

Both trees were built from the same placement (``3_place.odb`` of commit 003af38's RTL and flow, the placement that
run route-003af38 uses) with ``make do-cts`` at two threads: once with the committed script (the clock-tree stage of
route-003af38) and once with the change. ``scripts/check_clock_tree.tcl`` read each ``4_cts.odb`` at each corner with
placement estimates, one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (placement estimate)
     - Committed script
     - Copies of at most 64
     - Limit
   * - gate copies added to 274 gates
     - 138
     - 254
     -
   * - slow: nominal latency outside the groups
     - 3.007 ns
     - 2.918 ns
     -
   * - slow: latest sink outside the groups
     - 3.369 ns
     - 3.265 ns
     -
   * - slow: latest sink
     - 3.595 ns
     - 3.491 ns
     - 2.7 ns
   * - slow: skew outside the groups
     - 0.586 ns
     - 0.608 ns
     - 0.6 ns
   * - slow: ``ring_capture`` offset
     - +0.243 to +0.588 ns
     - +0.228 to +0.573 ns
     - +0.30 +/- 0.15 ns
   * - fast: nominal latency
     - 1.556 ns
     - 1.529 ns
     -
   * - fast: skew outside the groups
     - 0.468 ns
     - 0.469 ns
     - 0.6 ns
   * - setup before repair, slow
     - -3.842 ns
     - -10.830 ns
     -
   * - setup after the stage's repair, slow
     - +0.032 ns
     - +0.013 ns
     -
   * - hold after the stage's repair, fast
     - +0.037 ns
     - +0.036 ns
     -

The split gains 0.09 ns of nominal latency and 0.10 ns at the latest sink, puts the skew outside the groups over its
limit, and leaves the clock-gate enables with far worse setup before repair (the worst ends at a correlator gate's
``GATE`` pin, whose copies now sit further from the enable's driver). It was not adopted.

Where the latency lies
----------------------

Clock paths traced cell by cell on the committed script's tree (slow corner, placement estimate), arrival at each
cell's output:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part of the path
     - Latest sink (``g_sector[1].u_ring.capture[18]``)
     - Line-gate register (``g_sector[2]...line[184]``)
     - Slot tracker register (``g_slot[14]``)
   * - clock multiplexer
     - 0.211 ns
     - 0.211 ns
     - 0.211 ns
   * - trunk, three sg13g2_buf_16
     - 0.876 ns
     - 0.876 ns
     - 0.876 ns
   * - balance delay buffers before the gate or register tree
     - 7, to 1.582 ns
     - 2 within the root tree
     - 2 within the root tree, 1 after its leaf
   * - root tree levels, binary, to the gate
     -
     - 6 levels, gate input at 1.949 ns
     - 6 levels, gate input at 2.394 ns
   * - clock gate (sg13g2_slgcp_1)
     -
     - 0.467 ns
     - 0.215 ns
   * - register tree levels below the root
     - 9 levels (fanout 2 to 4), one of them 0.450 ns on a long net
     -
     -
   * - levels below the gate
     -
     - 3
     - 2
   * - skew delay cell
     - 0.270 ns (scheduled group)
     -
     -
   * - arrival
     - 3.595 ns
     - 3.036 ns
     - 3.029 ns

Every path crosses 14 to 21 cells. The tree builder's top levels split in two, so the 400 to 530 gate inputs sit six
levels below the trunk and the 4,497 registers without a gate nine levels below their own root, though the
Liberty's fanout limit of 8 would allow three and four. Balance delay buffers then pad both trees to about 2.9 ns. A
gate copy of fewer registers saves one level below the gate, and the tree builder gives that back to balancing.
Reaching the budget needs fewer levels above the gates and the register leaves, a tree whose levels use the fanout
of 8, not smaller gated branches. That tree has not been built or tried.

Three levels of sink clustering
-------------------------------

The tree builder's ``-sink_clustering_levels 3`` clusters the clusters again before it builds the binary levels above
them. On the same placement, with the committed ``pre_cts.tcl`` and ``-sink_clustering_levels 3`` added to
``CTS_ARGS``, the register tree's 897 leaf clusters became 521 second-level clusters (not an eighth of them), and the
gate inputs stayed at 131 clusters:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (placement estimate)
     - Committed script
     - Three clustering levels
     - Limit
   * - slow: nominal latency outside the groups
     - 3.007 ns
     - 3.003 ns
     -
   * - slow: latest sink
     - 3.595 ns
     - 3.602 ns
     - 2.7 ns
   * - slow: skew outside the groups
     - 0.586 ns
     - 0.621 ns
     - 0.6 ns
   * - slow: ``ring_capture`` offset
     - +0.243 to +0.588 ns
     - +0.257 to +0.600 ns
     - +0.30 +/- 0.15 ns
   * - fast: nominal latency
     - 1.556 ns
     - 1.555 ns
     -

No gain; not adopted.

What the budget asks of the floorplan
-------------------------------------

An estimate from the stage delays above, not a built tree: the multiplexer and the trunk from the ``clk_core`` pin
on the bottom edge to the sinks' centroid, 1,220 um away, take 0.88 ns at the slow corner; reaching the far corners
of the 2.9 by 2.1 mm L from the centroid takes about four ``sg13g2_buf_16`` stages at the 400 um spacing (about
0.6 ns); a clock gate takes 0.2 to 0.47 ns; and two or three levels of local tree take about 0.4 ns. That sums to
about 2.1 to 2.3 ns of nominal latency, against the specification's budget, in which the nominal latency plus the
largest scheduled offset (0.30 ns) plus half the skew (up to 0.30 ns) stays within 2.7 ns, so about 2.1 ns. A tree
with fanout-8 levels could come near the budget only if nothing else is lost. The trunk spans 1,220 um from the
``clk_core`` pin on the bottom edge to the sinks' centroid at (1531, 1005) um. The nearest point of the die's edge to
that centroid is the notch's inner corner at (1912.8, 1270.1) um, 647 um away along the axes, so a ``clk_core`` pin
on the notch's edges would shorten the trunk by about half (about 0.3 ns, an estimate from the trunk's 0.67 ns),
and a pin on any outer edge by 215 um at most. Neither that pin nor such a tree has been built or tried; both change
the floorplan or the tree builder, and the pin also the integration notes.

``clk_core`` pin at the notch's inner corner
--------------------------------------------

To measure the estimate above, ``clk_core`` alone was moved from the bottom edge to the notch's vertical edge, 10 um
above its inner corner (``flow/scripts/post_floorplan.tcl``), and ``pre_cts.tcl`` placed the root multiplexer 20 um
west of that pin and laid the trunk from there. Floorplan, placement and clock tree were built again from the
synthesised netlist of commit 003af38 (``make cts NUM_CORES=4``), so the placement differs from route-003af38's
everywhere, not only near the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (placement estimate)
     - Committed floorplan
     - ``clk_core`` at the notch
     - Limit
   * - trunk
     - 3 buffers over 1,220 um
     - 2 buffers over 621 um
     -
   * - slow: nominal latency outside the groups
     - 3.007 ns
     - 2.705 ns
     -
   * - slow: latest sink
     - 3.595 ns (18,927 sinks over)
     - 3.343 ns (8,618 sinks over)
     - 2.7 ns
   * - slow: skew outside the groups
     - 0.586 ns
     - 0.591 ns
     - 0.6 ns
   * - slow: ``ring_capture`` offset
     - +0.243 to +0.588 ns
     - +0.263 to +0.638 ns
     - +0.30 +/- 0.15 ns
   * - fast: nominal latency
     - 1.556 ns
     - 1.365 ns
     -
   * - setup after the stage's repair, slow
     - +0.032 ns
     - -0.593 ns (``u_bit_assigner.s9_energy[13]``)
     -
   * - hold after the stage's repair, fast
     - +0.037 ns
     - +0.044 ns
     -

The pin takes 0.30 ns off the nominal latency at the slow corner, as estimated, and 0.25 ns off the latest sink; the
tree still misses 2.7 ns by 0.64 ns at its latest sink, and the ring capture group, whose offset the tree builder
does not keep, spreads as before. Setup after repair misses by 0.593 ns inside the bit assigner on the new placement;
its cause was not read. The change moves a port that the integration notes place on the bottom edge beside
``clk_ctl``, whose phase window against ``clk_core`` the chip holds at the two pins, so it was not adopted; a tree
within the budget needs the pin and shallower levels together.
