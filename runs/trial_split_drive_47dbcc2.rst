Trial: drives of split leaves and the trunk's end
=================================================

On route-f50857c's routed database before its ECO the clock-tree check read the skew outside the scheduled groups at
0.632 ns (limit 0.6) and the nominal latency at 2.132 ns (budget 2.10), with ``u_store.write_data[26]`` and ``[27]``
latest at 2.581 ns (runs/route_f50857c.rst). Their leaf, ``ctree_leaf_3136``, split off above the store SRAM, was driven
by its group's drive ``ctree_pad_87_drive`` below the macro. This trial gives such a leaf a drive on its own side,
moves the trunk's last buffer, and judges both at the clock tree and at global route on route-f50857c's placement.

Runs
----

``make cts NUM_CORES=8`` at commit 47dbcc2 from an empty build folder rebuilt every stage up to the clock tree. Its
clock-tree stage repeats route-f50857c's and the second trial of runs/trial_stage_rules_42e1cc5.rst (four leaf splits,
skew 0.440 ns, setup +0.052 ns after the stage's repair), so the placement is that run's. The ORFS
step ``do-5_1_grt`` then took it through global route with four threads. Each changed tree was built from the same
``3_place.odb`` as a variant of its own, with ``do-cts`` and ``do-5_1_grt`` and two to six threads. No detailed route
was run.

``scripts/check_clock_tree.tcl`` read every clock-tree database with placement estimates, one corner a session. At
global route the flow's parasitics were written with ``estimate_parasitics -global_routing -spef_file`` in a session
that read the database and its guides, and the check read them through ``CHECK_SPEF``.

The unchanged tree at global route
----------------------------------

The global route shows the wire round the macro. The guides of ``ctree_pad_87_drive_net`` run from the drive at
(2515, 278) west on Metal5 to x = 2189 um, north on Metal4 past the store SRAM's west side and east on Metal5 to the
leaf at (2558, 576), about 970 of the net's 1,318 um. An Elmore sum over those guides with the flow's layer resistance
and capacitance puts the leaf's input 95 ps after the drive's output, and 1 to 42 ps for the other seven leaves.

The flow's own global-route parasitics do not show it, and they cannot judge the tree::

   insertion: 18639 sinks outside groups, nominal 1.658 ns, earliest 1.437 ns, latest 1.987 ns
   skew: 0.550 ns outside scheduled groups (limit 0.600)

They read the two registers at 1.565 ns, 0.09 ns before the nominal latency, and the whole tree 0.47 ns earlier than
the extracted tree of the same placement. In the networks that the estimate writes, 1,698 of the 4,323 nets of the
``clk_core`` tree have loads that no resistor path joins to the driver (16,352 of 110,363 nets in all), among them
``core_clock``, the trunk net and this drive net, where a via is written as a resistor from a node to itself. The
check takes the SPEF as it is, since it tests the annotation of clock pins only on a routed database. The stages that
drive long wires read well below their extracted delays:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage, slow corner, mean over every 37th sink
     - route-29f1d45, extracted (README)
     - 47dbcc2, placement estimate
     - 47dbcc2, global-route estimate
   * - root multiplexer
     - 0.20 ns
     - 0.209 ns
     - 0.215 ns
   * - first and last trunk buffer
     - 0.21, 0.21 ns
     - 0.155, 0.300 ns
     - 0.131, 0.144 ns
   * - levels above the gates, from the top
     - 0.29, 0.27, 0.21, 0.15 ns
     - 0.291, 0.399, 0.238, 0.167 ns
     - 0.185, 0.182, 0.150, 0.127 ns
   * - clock gate, stand-in
     - 0.23, 0.18 ns
     - 0.225, 0.183 ns
     - 0.225, 0.178 ns
   * - drive, leaf
     - 0.19, 0.15 ns
     - 0.178, 0.154 ns
     - 0.176, 0.134 ns

The cells whose loads are near (multiplexer, gates, drives, leaves) read alike in all three. The stages that drive
long wires, the trunk and the top three levels, take 1.19 ns of the extracted path, and the global-route
estimate reads them 29 to 38% below their extracted delays. The global-route figures below are therefore given as read,
and the tree is judged on the placement estimate and the guides.

Cause and fix
-------------

A leaf is split along an SRAM so that no leaf wire runs round a macro, but an ungated group's drive was still placed
at the centre of all its leaves and drove every one of them. With one leaf split off across the macro, the centre lay
on the side of the others, and the wire round the macro moved from the leaf to the leaf's input. The leaves of an
ungated group are now grouped into drives by the same halving and SRAM side check as its sinks are into leaves, and
each drive keeps a stand-in of its own (commit a763f5b). On this placement six drives split::

   clock_tree: a drive of 8 loads across an SRAM split into 7 and 1
   clock_tree: 561 gate drive buffers, 121 gate stand-ins, 3343 leaves (4 leaf and 6 drive splits at SRAMs, 0 groups kept whole), 4 levels above the gates, 2 loads on core_clock

``ctree_leaf_3136`` gets ``ctree_pad_87_drive2`` and ``ctree_pad_87_first2`` above the macro (14 um of guide), and the
other seven leaves keep a drive net of 346 um. The wire round the macro now sits on the level-1 net
``ctree_level1_89_net`` (1,214 um of guide against 1,120), whose loads there are two stand-ins' inputs, 54 to 58 ps
from its driver in the same Elmore sum. No drive of the new tree has a leaf across an SRAM. A gated group still keeps
one drive, and none of its drives has a leaf across an SRAM on this placement.

The trunk runs from the multiplexer at (1892, 1349) to the sinks' centroid at (1550, 992), which lies south of both
the multiplexer and the western top-level buffer at (1075, 1122), so the longest wire from the first trunk buffer to
a top-level buffer was 1,314 um. The last trunk buffer now moves to the point where the longer of the two branches,
counted from the stage before it, is shortest and the two are equal (commit 9b8e187)::

   clock_tree: trunk_2_core_clock moved from (1550 992) to (1675 1131), longest wire to the top level 1314 to 1054 um

At placement estimate this takes the last trunk buffer's stage from 0.300 to 0.214 ns and leaves the level below it
as it was (0.291 to 0.297 ns). Removing that buffer instead would save 0.12 ns of nominal latency at placement estimate
but add 0.066 ns of skew, because the eastern half's top-level buffer is 465 um nearer the multiplexer than the
western one (a scratch session on the unchanged tree), so it was not built.

Results
-------

The clock-tree check at placement estimate, on the clock-tree stage's databases (the global-route databases read the
same to 0.001 ns):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 47dbcc2, unchanged
     - a763f5b, drives split
     - 9b8e187, and trunk end
   * - nominal latency, slow / fast
     - 2.309 / 1.236 ns
     - 2.312 / 1.239 ns
     - 2.226 / 1.170 ns
   * - skew outside the groups, slow / fast
     - 0.440 / 0.312 ns
     - 0.422 / 0.298 ns
     - 0.431 / 0.305 ns
   * - earliest to latest outside the groups, slow
     - 2.083 to 2.523 ns
     - 2.089 to 2.511 ns
     - 1.999 to 2.430 ns
   * - latest sink outside the groups, slow
     - ``u_slot_table.g_slot[1].message[0]``
     - ``u_slot_table.g_slot[13].message[68]``
     - ``u_slot_table.g_slot[13].message[68]``
   * - ``u_store.write_data[27]``, slow
     - 2.373 ns
     - 2.377 ns
     - 2.296 ns
   * - latest sink, slow (limit 2.7 ns)
     - 2.694 ns, ring capture
     - 2.706 ns, store capture (7 over)
     - 2.625 ns, store capture
   * - ``ring_capture``, slow / fast
     - +0.177 to +0.385 / +0.039 to +0.192 ns
     - +0.181 to +0.382 / +0.061 to +0.196 ns
     - +0.177 to +0.378 / +0.058 to +0.193 ns
   * - ``store_capture``, slow / fast
     - +0.156 to +0.370 / +0.078 to +0.171 ns
     - +0.193 to +0.395 / +0.108 to +0.213 ns
     - +0.197 to +0.399 / +0.111 to +0.216 ns
   * - setup, hold after the stage's repair, slow; hold, fast
     - +0.052, +0.121; +0.043 ns
     - +0.049, +0.151; +0.044 ns
     - +0.051, +0.151; +0.044 ns
   * - hold buffers, clock-tree stage / after global route
     - 926 / 1,065 (0.81%)
     - 925 / 1,014 (0.77%)
     - 940 / 1,013 (0.77%)
   * - stand-ins, drives
     - 123, 684
     - 129, 690
     - 129, 690
   * - global route overflow, wire length
     - 0, 9,705,945 um
     - 0, 9,704,858 um
     - 0, 9,705,448 um
   * - setup after the global-route step's repair
     - -0.034 ns (3 endpoints)
     - -0.218 ns (4 endpoints)
     - -0.196 ns (4 endpoints)

At global route, on the flow's broken parasitics, the check read the nominal latency at 1.658, 1.623 and 1.660 ns
slow and the skew outside the groups at 0.550, 0.467 and 0.489 ns slow (0.221, 0.194 and 0.225 ns fast). At the slow
corner both groups missed their windows there in all three (``ring_capture`` up to +0.551 ns on the unchanged tree),
and at the fast corner only the last tree's ``store_capture`` did (-0.003 ns).

The repair of the global-route step, which times on those parasitics, worked its way to about -0.21 ns at
``u_bit_assigner.s9_energy[16]`` in all three trees. On the unchanged tree it then got past that endpoint to -0.034 ns;
on the other two it stopped there. In a separate session on the written databases and SDC, with the same parasitics,
that endpoint reads +0.680, +0.673 and +0.704 ns and the worst setup slack +0.124, +0.145 and +0.075 ns, but hold
reads -0.60 to -0.64 ns there, so that session does not time as the step does either. The difference between the
three figures was not explained further.

The drive split mends the condition that made the two registers late, and takes 0.018 ns of skew off at placement
estimate, which does not see the wire round the macro. The trunk end takes 0.086 ns of nominal latency off at
placement estimate for 0.009 ns of skew. If the routed tree gains as much, route-f50857c's 2.132 ns would come to
about 2.05 ns; that was not measured.

Not checked
-----------

* Detailed route, extraction, the ECO and sign-off of either tree, so the routed skew, the nominal latency against
  its budget and the place of the two store registers are not known. The next run through detailed route judges them.
* The global-route figures, which rest on parasitics that leave loads unjoined on two fifths of the tree's nets, and
  the global-route step's setup figure, which rests on them too.
* Splitting the level-1 nets at SRAMs as well. Six level-1 nets reach stand-ins or gates across an SRAM. More than
  128 level-1 buffers would make the halving above them give a fifth level.
* The typical-corner clock-pin slew beyond the skew schedule's own estimate at the clock-tree stage.
