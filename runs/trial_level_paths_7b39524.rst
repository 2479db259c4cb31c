Trial: level buffers on the shortest paths and gates beside their drives, on the placement of 7b39524
=====================================================================================================

On route-8faa5d0 the clock-tree check failed at the slow corner on the routed, extracted tree: nominal latency
2.207 ns against its budget of 2.10 ns, skew outside the scheduled groups 0.665 ns against 0.6 ns, and the latest sink
at 2.710 ns, 12 sinks over the limit of 2.7 ns (runs/route_8faa5d0.rst). route-da959d3, with the same clock-tree
stage, read 2.106 ns, 0.590 ns and 2.512 ns. This trial reads the tree of run route-7b39524, whose placement
(``3_place.odb``) and clock-tree database (``4_cts.odb``) were copied into a build folder of their own while that run
went on, finds where its latency and spread lie, and builds the changed tree from the same placement.

Where the latency and the spread lie
------------------------------------

Every ``clk_core`` sink of route-7b39524's clock-tree database was traced to the clock port in a scratch session at the
slow corner, with the flow's own wires (0.91 ohm/um and the fitted capacitance scaled by 1.12, as
``flow/scripts/layer_rc.tcl`` sets them). Stage delays are the mean over every 17th sink, each cell with the wire at
its input:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - 7b39524 (ns)
     - fdf1ec5 (ns)
     - e0abbb9 (ns)
   * - root multiplexer
     - 0.212
     - 0.212
     - 0.212
   * - trunk buffer, each of two
     - 0.184
     - 0.181
     - 0.176
   * - level 4, level 3
     - 0.279, 0.318 (0.265 to 0.355)
     - 0.259, 0.293 (0.255 to 0.317)
     - 0.230, 0.265 (0.235 to 0.306)
   * - level 2, level 1
     - 0.205, 0.149
     - 0.195, 0.146
     - 0.186, 0.146
   * - clock gate (stand-in)
     - 0.225, up to 0.299 (0.182)
     - 0.223, up to 0.261 (0.181)
     - 0.224, up to 0.262 (0.182)
   * - drive, leaf
     - 0.188, 0.155
     - 0.187, 0.155
     - 0.187, 0.154
   * - nominal, earliest and latest outside the groups
     - 2.090, 1.899, 2.315
     - 2.022, 1.867, 2.205
     - 1.948, 1.797, 2.157

The latest sinks are slot-table registers behind ``u_slot_table.g_slot[5].u_flag_gate``. Their path runs from the
trunk end at (1606, 1119) um to the level-4 buffer at the centre of the east half, (2079, 964), and back north-west
to ``ctree_level3_6`` at (1679, 1591): 1,656 um of wire to a buffer 546 um from the trunk end. Level 3 alone spreads
its outputs over 0.106 ns. The halving places every level buffer at the mean of its loads, and nothing keeps that
point on the way from its driver. The same path then loses 0.07 to 0.09 ns at the gate, an ``sg13g2_slgcp_1`` placed
at its registers' centroid 93 um from its drive buffer, which stands at the centre of the leaves. With the gate's
drive of about 4.4 kohm at the slow corner every 10 um of that wire costs about 7 ps. The earliest sinks are ring
registers under a stand-in and drive a few microns apart.

Changes tried
-------------

Each change was built on the same placement with the tree alone (``pre_cts.tcl`` and ``clock_tree.tcl`` in one
session, one thread), without the skew schedule or repair, and read with the flow's wires. Two were also read with
the platform's wires, which the own check uses at placement (2.49 ohm/um on clock nets).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree alone, slow corner
     - Nominal (ns)
     - Skew outside the groups (ns)
     - Latest (ns)
   * - as committed
     - 2.092 (2.316 platform wires)
     - 0.415 (0.535)
     - 2.317 (2.564)
   * - top two levels copied, one load a copy
     - 2.004 (2.346)
     - 0.525 (0.766)
     - 2.266 (2.709)
   * - level buffers on the shortest paths
     - 2.029 (2.207)
     - 0.349 (0.464)
     - 2.216 (2.434)
   * - gates beside their drives
     - 2.088
     - 0.397
     - 2.297
   * - both (fdf1ec5)
     - 2.024
     - 0.340
     - 2.208
   * - both, a level buffer's place counting its branch of the driver's wire (e0abbb9)
     - 1.951 (2.091)
     - 0.360 (0.460)
     - 2.160 (2.341)

Copies of the top two levels, each at its buffer's place and driving one load, took the capacitance off the long
nets and 0.09 ns off the nominal latency, but the near branches gained far more than the far ones and the skew grew
by 0.11 ns. They were not adopted. Moving the level buffers shortens the detours instead. From the top level down,
each buffer goes to the point where the longest path from its driver through it to a load is shortest, then to where
its own wire is shortest. On this placement ``ctree_level4_1`` moved to (1925, 968) and the trunk end's net fell from
1,258 to 1,027 um of half-perimeter. Both changes are in commit fdf1ec5. Ranked by its own wire alone, a buffer was
drawn towards its loads, which lengthened the net above it. Commit e0abbb9 ranks the places by the buffer's own wire
and its branch of its driver's wire together: ``ctree_level4_1`` then sits at (1856, 1115), the trunk end's net falls
to 760 um, and levels 4 and 3 take 0.23 and 0.27 ns.

The clock-tree stage
--------------------

The stage was built with the flow (``do-cts``, two threads, 14 min) from the same ``3_place.odb`` and read with the own
check at placement estimate, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Clock-tree stage, own check
     - route-7b39524
     - fdf1ec5
     - e0abbb9
     - Limit
   * - slow: nominal latency
     - 2.301 ns
     - 2.186 ns
     - 2.076 ns
     - budget 2.10 ns
   * - slow: earliest to latest outside the groups
     - 2.014 to 2.549 ns
     - 1.956 to 2.403 ns
     - 1.866 to 2.325 ns
     -
   * - slow: skew outside the groups
     - 0.535 ns
     - 0.447 ns
     - 0.460 ns
     - 0.6 ns
   * - slow: latest sink
     - 2.695 ns, ring capture
     - 2.613 ns, store capture
     - 2.536 ns, store capture
     - 2.7 ns
   * - slow: ``ring_capture``, ``store_capture``
     - +0.065 to +0.394, +0.249 to +0.366 ns
     - +0.120 to +0.413, +0.335 to +0.427 ns
     - +0.199 to +0.444, +0.395 to +0.460 ns
     - +0.30 +/- 0.15 ns
   * - fast: nominal, skew, latest sink
     - 1.226, 0.389, 1.416 ns
     - 1.137, 0.318, 1.368 ns
     - 1.056, 0.359, 1.331 ns
     -
   * - fast: ``ring_capture``, ``store_capture``
     - -0.057 to +0.191, +0.096 to +0.158 ns
     - -0.015 to +0.216, +0.188 to +0.231 ns
     - +0.063 to +0.249, +0.248 to +0.276 ns
     - +0.15 +/- 0.15 ns
   * - mean ``clk_core`` latency in the stage's log (flow's wires)
     - 2.004 ns
     - 1.939 ns
     - 1.868 ns
     -
   * - setup after the stage's repair, slow
     - +0.036 ns
     - +0.034 ns
     - +0.029 ns
     -
   * - hold after the stage's repair, slow and fast
     - +0.144, +0.043 ns
     - +0.188, +0.047 ns
     - +0.188, +0.046 ns
     -
   * - hold buffers
     - 926
     - 912
     - 906
     -

The placement estimate read the nominal latency over its budget on every earlier placement, and reads it within
the budget with e0abbb9. The scheduled groups move later as the nominal latency falls, since their delay cells are
fitted to placement estimates at this stage: with fdf1ec5 a ring capture member is below its window, and with e0abbb9
the latest store capture member is 0.010 ns past it at the slow corner. The ECO chooses every cell's kind again on
the extracted routes, taking the cell out among the choices.

Commands, from the checkout, with ``build/rel19`` holding the copied databases (variant ``fix`` was built at
fdf1ec5 and ``fix2`` at e0abbb9)::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/ctwork FLOW_VARIANT=fix2 NUM_CORES=2 do-cts
   CHECK_DATABASE=build/rel19/4_cts.odb CHECK_CORNER=slow openroad -no_init -exit scripts/check_clock_tree.tcl
   CHECK_DATABASE=build/ctwork/results/ihp-sg13g2/homam_sqr/fix2/4_cts.odb CHECK_CORNER=slow \
       openroad -no_init -exit scripts/check_clock_tree.tcl

and the same at the fast corner.

Global route
------------

Both changed trees were taken through the flow's global-route step (``do-5_1_grt``, two threads, 29 to 32 min) and compared
with route-7b39524's own ``5_1_grt.odb`` (eight threads, 15 min). The clock-tree check then read each database with
the flow's global-route parasitics, written per corner by ``estimate_parasitics -global_routing -spef_file`` in a
session that read the database alone and given to the check as ``CHECK_SPEF``. These figures are given as read.
Earlier versions of that estimate left loads unjoined on part of the tree (runs/trial_split_drive_47dbcc2.rst) and
read the tree about 0.47 ns early, whereas here they read later than the placement estimate with the flow's wires,
near route-8faa5d0's extracted figures.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Global route
     - route-7b39524
     - fdf1ec5
     - e0abbb9
     - Limit
   * - slow: nominal latency
     - 2.176 ns
     - 2.105 ns
     - 2.035 ns
     - budget 2.10 ns
   * - slow: earliest to latest outside the groups
     - 1.990 to 2.603 ns
     - 1.942 to 2.339 ns
     - 1.897 to 2.319 ns
     -
   * - slow: skew outside the groups
     - 0.612 ns
     - 0.397 ns
     - 0.422 ns
     - 0.6 ns
   * - slow: latest sink
     - 2.784 ns (20 sinks over)
     - 2.696 ns (none over)
     - 2.663 ns (none over)
     - 2.7 ns
   * - slow: ``ring_capture``, ``store_capture``
     - +0.196 to +0.608, +0.389 to +0.521 ns
     - +0.217 to +0.591, +0.396 to +0.488 ns
     - +0.240 to +0.628, +0.392 to +0.475 ns
     - +0.30 +/- 0.15 ns
   * - fast: nominal, skew, latest sink
     - 0.936, 0.308, 1.249 ns
     - 0.903, 0.228, 1.198 ns
     - 0.873, 0.259, 1.202 ns
     -
   * - overflow, wire length before repair
     - 0, 10,176,163 um
     - 0, 10,172,858 um
     - 0, 10,170,396 um
     -
   * - setup after the step's repair, slow
     - -0.185 ns (4 endpoints, ``u_bit_assigner.s9_energy[16]``)
     - -0.088 ns (4 endpoints, the same)
     - -0.086 ns (2 endpoints, ``g_sector[3].u_correlator.u_floor_gate`` enable)
     -
   * - hold after the step's repair; hold buffers added
     - +0.050 ns; 303
     - +0.050 ns; 144
     - +0.050 ns; 185
     -
   * - antenna violations left
     - 0
     - 0
     - 0
     -

The latest sink in every column is a ring capture flop behind its scheduled delay cell, which the ECO fits again on
the extracted routes, as it does for both groups on every layout so far. Outside the groups e0abbb9 meets the skew
limit with 0.18 ns to spare and the nominal latency's budget with 0.065 ns, where route-7b39524's own tree misses
both. At the fast corner the ring capture group's latest member lands 0.029 ns past its window on e0abbb9 and
0.013 ns past it on route-7b39524, before the ECO's fit. The setup misses after the step's repair are small (total
-0.1 ns). The endpoint of the first two columns missed at global route on earlier layouts too and met after the ECO.
On e0abbb9 the worst is a correlator clock gate's enable, whose gate now sits beside its drive buffer.

Commands for the global-route reading::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/ctwork FLOW_VARIANT=fix2 NUM_CORES=2 do-5_1_grt
   CHECK_DATABASE=build/ctwork/results/ihp-sg13g2/homam_sqr/fix2/5_1_grt.odb CHECK_CORNER=slow \
       CHECK_SPEF=build/ctwork/results/ihp-sg13g2/homam_sqr/fix2/grt_slow.spef openroad -no_init -exit scripts/check_clock_tree.tcl

route-7b39524's own routed database before its ECO (``6_final.odb``, copied as it appeared) was read with the check's
own extraction at the slow corner for comparison::

   insertion: 19035 sinks outside groups, nominal 2.108 ns, earliest 1.921 ns, latest 2.565 ns
   skew: 0.644 ns outside scheduled groups (limit 0.600)
   insertion: latest sink 2.763 ns at g_sector[2].u_ring.capture[32]$_DFF_PN0_/CLK, 20 sinks over the limit of 2.700

Against the same tree at global route the extracted reading is 0.068 ns lower in nominal latency, 0.032 ns wider in
skew and 0.021 ns lower at the latest sink, with the same 20 sinks over. The global-route estimate therefore ranks
the trees as the extraction does on this placement, within a few hundredths of a nanosecond of skew.

Not checked
-----------

* Detailed route, extraction, the ECO and sign-off of the changed tree. Whether the nominal latency meets its budget
  of 2.10 ns on extracted wires, where it read 2.106 to 2.207 ns on the last three layouts, is left to the next
  layout run.
* The changed trees' global-route figures were compared with an extraction only through route-7b39524's own tree
  above. The ECO of route-7b39524 had not finished when this record was written, so how much it adds to the routed
  tree is not given here.
