Clock-tree buffer placement on run route-1ca4545
================================================

The latest ``clk_core`` sinks outside the scheduled groups, and the ring capture group's latest members, hang on the
leaves of ``clknet_7_2__leaf_core_clock_regs`` in the ring channel of sector 0. Read on the ECO's routed database of
route-1ca4545 with its slow-corner SPEF (capacitance x 1.12), one session at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - driver
     - ``clkbuf_7_2__f_core_clock_regs`` (sg13g2_buf_16) at (518.4, 759.8) um
   * - loads
     - six leaf buffers and one dummy load, at y = 219 to 227 um and x = 93 to 437 um
   * - routed length
     - 1,817 um (Metal2 238, Metal3 694, Metal4 508, Metal5 377), no non-default rule
   * - load
     - 469 fF, 361 fF of it wire
   * - slew
     - 0.070 ns at the driver, 0.733 ns at ``clkbuf_leaf_1_core_clock_regs/A``
   * - wire delay
     - 0.36 to 0.38 ns from the driver's output to the leaf inputs

The tree builder placed the level-7 buffer about 540 um above its leaves, so the net crosses the ring SRAMs' rows
before it runs along the channel. Of the 128 level-7 nets of the register tree, two more span over 500 um
(``clknet_7_13`` and ``clknet_7_9``, 0.22 and 0.15 ns of wire delay); the others keep below 0.25 ns.

Trial
-----

On the clock-tree database of the same run (``4_cts.odb``), every clock buffer more than 100 um from the median of its
parent and its loads was moved to that median, from the root down, and the design was legalised
(``detailed_placement``, largest displacement 23.5 um). 224 buffers moved, 41,340 um in all, the largest
``clkbuf_7_2__f_core_clock_regs`` by 667 um. ``scripts/check_clock_tree.tcl`` then read both databases at the slow
corner with placement estimates:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (slow corner, placement estimate)
     - Tree as built
     - Buffers moved
     - Limit
   * - nominal latency
     - 2.987 ns
     - 2.942 ns
     -
   * - latest sink outside the groups
     - 3.325 ns
     - 3.211 ns
     - 2.7 ns
   * - latest sink
     - 3.618 ns
     - 3.489 ns
     - 2.7 ns
   * - sinks over 2.7 ns
     - 18,927
     - 18,723
     - 0
   * - skew outside the groups
     - 0.585 ns
     - 0.582 ns
     - 0.6 ns
   * - ``ring_capture`` offset
     - +0.166 to +0.631 ns
     - +0.237 to +0.547 ns
     - +0.30 +/- 0.15 ns
   * - ``store_capture`` offset
     - +0.298 to +0.398 ns
     - +0.357 to +0.444 ns
     - +0.30 +/- 0.15 ns

Moving the buffers shortens the latest branches by about 0.11 ns and the nominal latency by 0.045 ns. It does not
bring the insertion delay near 2.7 ns, which needs about 0.6 ns less at every sink: the trunk and the six root delay
buffers take 1.3 ns and the seven binary levels of the register tree about 1.0 ns before the leaves. The placement
estimate cannot show the routed detour of ``clknet_7_2`` (1,817 um against a Steiner length of about 900 um), so the
gain on the routed tree is not known. The move was not put into the flow; it was not routed, and the fast corner was
not read.

Branch latencies
----------------

Each ``clk_core`` register of the ECO's routed database was traced back to the clock port, and its arrival read at the
slow corner with the same SPEF. Registers are grouped by the clock gate they sit behind (463 gates and gate copies)
or, with no gate, as the register tree. The delay buffers counted are those that the tree builder inserted to
balance branches (``delaybuf_*``).

.. list-table::
   :header-rows: 1
   :widths: 46 10 20 24

   * - Branch
     - Sinks
     - Mean arrival (ns)
     - Delay buffers on the way
   * - ``g_sector[1].u_correlator.u_line_gate`` copy 2
     - 146
     - 2.818
     - 0
   * - register tree
     - 4,497
     - 2.770 (latest 3.276)
     - 0 to 6
   * - ``g_sector[2].u_correlator.u_line_gate`` copy 1
     - 562
     - 2.732
     - 0
   * - ``u_slot_table.g_slot[23].u_flag_gate`` copy 2
     - 5
     - 3.120
     - 8
   * - ``u_allocator.g_start[5].u_start_gate``
     - 12
     - 3.105
     - 8

Only four branches have no delay buffer, and three of them are copies of the correlators' line gates, with up to
562 registers each behind one gate and four to five tree levels below it. They set the latency that every other
branch is balanced to. 72 small gated branches (557 registers) carry seven or eight delay buffers and arrive at 2.9
to 3.1 ns, later than the branches they were balanced against, and 77 branches (730 registers) arrive after
2.9 ns. Two changes follow for the next tree: split the line gates' branches into copies of a few dozen registers
placed beside them, so that no gated branch is deeper than the register tree, and take out delay buffers from
branches that arrive after the nominal latency once the tree is built.

The delay-buffer chains were then read against the mean arrival of all ``clk_core`` registers. On the routed database
before the ECO, with sign-off's slow-corner SPEF, the mean is 2.632 ns and 12 delay buffers stand in chains whose
registers all arrive more than one buffer (0.10 ns) after it, within the fanout limit of the net above. At the clock-tree
stage, with placement estimates (mean 2.863 ns on a tree built again from the same flow), no chain's registers arrive more than
0.06 ns after the mean. Most late gated branches share their chain with earlier ones, so taking out whole buffers
helps only a few of them; the lateness of the others lies below the chains, between the gates and their registers.
