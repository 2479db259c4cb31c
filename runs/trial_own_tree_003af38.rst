Own clk_core tree and a clock pin at the notch, at the clock-tree stage
=======================================================================

Every ``clk_core`` path of the tree builder's tree crossed 14 to 21 cells (runs/trial_gate_split_003af38.rst). Traced
cell by cell on run route-543d7fe's routed database at the slow corner, the median register of the ungated tree sat
behind seven balance delay buffers at the tree's root (0.70 ns) and nine binary levels below it (1.22 ns), all to
match the gated tree, whose gate inputs sat six binary levels below the trunk::

   sg13g2_buf_16  trunk_3_core_clock            ( 1531  1005) out 0.730 fanout 2
   sg13g2_buf_16  delaybuf_144_clk_core         ( 1533  1009) out 0.843 fanout 1
   ...            (five more delay buffers)
   sg13g2_buf_16  delaybuf_150_clk_core         ( 1481  1040) out 1.438 fanout 1
   sg13g2_buf_16  clkbuf_regs_0_clk_core        ( 1461  1028) out 1.539 fanout 1
   sg13g2_buf_16  clkbuf_0_core_clock_regs      ( 1452  1036) out 1.671 fanout 2
   ...            (seven more levels of fanout 2 to 4)
   sg13g2_buf_16  clkbuf_leaf_202_core_clock_regs ( 382  1557) out 2.754 fanout 4

Change tried
------------

``flow/scripts/clock_tree.tcl`` builds the ``clk_core`` tree below the trunk itself, and the tree builder makes only
the other clocks' trees (``-clk_nets``). Each register and ``clk_core`` SRAM clock pin gets a leaf buffer
(``sg13g2_buf_8``) for at most eight sinks, each group of at most 64 sinks a drive buffer (``sg13g2_buf_16``) for its
leaves, behind its clock gate or, for ungated sinks, behind a gate stand-in. Clock gates are cloned for every group
of at most 64 of their registers (``CTS_GATE_SINKS``). Levels of ``sg13g2_buf_16`` above the gates and stand-ins lead
to the trunk. Groups are formed by halving along the longer side, and each buffer sits at the centre of its loads.

Four variants were built, each with ``make cts NUM_CORES=3``:

- A: levels of at most eight loads above the gates, until at most eight remain on the trunk; an ``sg13g2_buf_16``
  stand-in. From route-003af38's placement (``3_place.odb`` of commit 003af38's RTL and flow).
- B: at most eight loads at the first level above the gates and four at each higher one, until two remain on the
  trunk; an ``sg13g2_buf_1`` stand-in. Same placement.
- C: B, with ``clk_core``, ``rst_core_n``, ``clk_ctl`` and ``rst_ctl_n`` on the notch's vertical edge just above
  sector 1's samples (``flow/scripts/post_floorplan.tcl``), the root multiplexer beside them and the trunk laid from
  there (``flow/scripts/pre_cts.tcl``). Floorplan and placement built again from the synthesised netlist of commit
  003af38, so the placement differs everywhere, not only near the pins.
- D: C, with the ungated sinks grouped as a clock gate's registers are, at most 64 within 600 um, instead of by
  halving alone. C's placement.

``scripts/check_clock_tree.tcl`` read each ``4_cts.odb`` with placement estimates, one corner a session. The first
column repeats the committed script's figures on route-003af38's placement from the earlier trial.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Figure (placement estimate)
     - Tree builder
     - A
     - B
     - C
     - D
   * - trunk
     - 3 buffers, 1,220 um
     - 3 buffers, 1,220 um
     - 3 buffers, 1,220 um
     - 2 buffers, 703 um
     - 2 buffers, 703 um
   * - slow: nominal latency outside the groups
     - 3.007 ns
     - 2.611 ns
     - 2.582 ns
     - 2.315 ns
     - 2.311 ns
   * - slow: earliest to latest outside the groups
     -
     - 2.248 to 2.935 ns
     - 2.331 to 2.889 ns
     - 2.095 to 2.536 ns
     - 2.081 to 2.523 ns
   * - slow: skew outside the groups (limit 0.6 ns)
     - 0.586 ns
     - 0.686 ns
     - 0.558 ns
     - 0.442 ns
     - 0.442 ns
   * - slow: latest sink (limit 2.7 ns)
     - 3.595 ns
     - 3.071 ns
     - 3.033 ns
     - 2.763 ns (10 sinks over)
     - 2.700 ns (1 sink over)
   * - slow: ``ring_capture`` (+0.30 +/- 0.15 ns)
     - +0.243 to +0.588 ns
     - +0.077 to +0.460 ns
     - +0.056 to +0.346 ns
     - +0.178 to +0.448 ns
     - +0.174 to +0.357 ns
   * - slow: ``store_capture`` (+0.30 +/- 0.15 ns)
     -
     - +0.186 to +0.317 ns
     - +0.096 to +0.451 ns
     - +0.259 to +0.357 ns
     - +0.244 to +0.389 ns
   * - fast: nominal latency, skew
     - 1.556 ns, 0.468 ns
     - 1.475 ns, 0.512 ns
     - 1.417 ns, 0.408 ns
     - 1.242 ns, 0.310 ns
     - 1.239 ns, 0.324 ns
   * - fast: groups inside their windows
     -
     - no (ring +0.037 to +0.314)
     - no (ring -0.042 to +0.179)
     - yes
     - yes
   * - setup after the stage's repair, slow
     - +0.032 ns
     - +0.045 ns
     - +0.038 ns
     - +0.035 ns
     - +0.006 ns
   * - hold after the stage's repair, fast
     - +0.037 ns
     - +0.044 ns
     - +0.044 ns
     - +0.045 ns
     - +0.048 ns
   * - hold buffers
     - 1,434
     - 1,175
     - 976
     - 949
     - 927
   * - clock-tree cells (trunk, tree, balance and match buffers)
     - 6,349, 235,857 um2
     -
     - 4,586, 127,062 um2
     - 4,630, 128,414 um2
     - 4,530, 126,023 um2

Stage delays
------------

In A, a level-2 buffer drove eight level-1 buffers spread over half the die and took 0.46 to 0.81 ns, so the upper
levels cost as much as the tree builder's. B gives those levels a fanout of four. Its stage delays at the slow corner
(placement estimate) are 0.30 ns from the trunk's end, 0.30 to 0.43, 0.20 to 0.29 and 0.17 to 0.24 ns for the levels,
0.17 to 0.26 ns for a gate or stand-in, 0.17 ns for the drive buffer and 0.12 to 0.16 ns for a leaf. The
``sg13g2_buf_1`` stand-in brings the ungated sinks (mean 2.564 ns) level with the gated ones (2.594 ns); with the
``sg13g2_buf_16`` stand-in of A they were 0.12 ns earlier.

In C the trunk takes 0.67 ns to the centroid against 0.90 ns from the south edge, and every sink gains about
0.27 ns. Its latest sinks are ring capture flops in the west ring channel: ``g_sector[2].u_ring.capture[0]`` hangs on
a leaf of one register 435 um north of its drive buffer, because a group of 64 ungated sinks formed by halving can
spread that far. Its group delay cell then takes it to 2.763 ns::

   sg13g2_buf_16         ctree_pad_3_drive              (  178   325) out 2.220 fanout 7
   sg13g2_buf_8          ctree_leaf_2543                (   60   760) out 2.452 fanout 1
   sg13g2_dlygate4sd1_1  skew_ring_capture_059027       (   66   760) out 2.762 fanout 4

D removes that spread: its latest sink is a store capture flop at 2.700 ns, and the ring capture group lands within
+0.174 to +0.357 ns. Its setup after the stage's repair is +0.006 ns, short of the flow's 0.05 ns margin, against
+0.035 ns for C; routing and the ECO repair again.

Routed, before the ECO
----------------------

D was then taken through global and detailed routing and the final report with ``make final NUM_CORES=10`` in a
checkout of commit 7a3d966, whose stage inputs equal those of commit d88279b, over D's build folder: ``make`` built
the clock tree again, since the comments of ``clock_tree.tcl`` and ``pre_cts.tcl`` had changed, and its log gave D's
lines again, with ten threads against three: the tree's counts (``clock_tree: 563 gate drive buffers, 122 gate
stand-ins, 3340 leaves``), the latencies, the 927 hold buffers and the slack after the stage's repair. Global routing had no overflow
(9,708,163 um against 9,950,162 um on route-003af38) and its repair left setup at +0.002 ns. Detailed routing took
93 minutes against 122 on route-003af38 and ended with no violation, 7,345,227 um of wire against 7,563,202 um.
.. image:: trial_own_tree_003af38.png

The colours are those of the README's legend.

``scripts/check_clock_tree.tcl`` read ``6_final.odb`` with its own extraction, capacitance scaled as sign-off scales
it, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (extracted)
     - route-8f2c223 (tree builder, after the ECO)
     - D, routed
     - Limit
   * - slow: nominal latency outside the groups
     - 2.755 ns
     - 2.110 ns
     - budget 2.10 ns
   * - slow: earliest to latest outside the groups
     - 2.520 to 3.183 ns
     - 1.932 to 2.439 ns
     -
   * - slow: skew outside the groups
     - 0.663 ns
     - 0.507 ns
     - 0.6 ns
   * - slow: latest sink
     - 3.184 ns (15,459 sinks over)
     - 2.666 ns (none over)
     - 2.7 ns
   * - slow: ``ring_capture``
     - +0.229 to +0.428 ns
     - +0.240 to +0.433 ns
     - +0.30 +/- 0.15 ns
   * - slow: ``store_capture``
     - +0.208 to +0.357 ns
     - +0.212 to +0.557 ns
     - +0.30 +/- 0.15 ns
   * - fast: nominal, skew, latest sink
     - 1.217, 0.405, 1.508 ns
     - 0.915, 0.253, 1.171 ns
     -
   * - fast: groups
     - inside their windows
     - inside their windows
     - +0.15 +/- 0.15 ns

Every figure of the slow corner meets its limit except the store capture group, whose latest member
(``u_store.store_data[20]``) lands 0.107 ns past its window. The delay cells of both groups were chosen at the clock
tree stage from placement estimates; the ECO's first round chooses them again from the extracted routes, as it did on
route-003af38. Setup and hold before the ECO, and every sign-off figure, are left to ``make signoff``, which has not
been run on D.

ECO, stopped at the views
-------------------------

``make signoff NUM_CORES=12`` at commit df0423a over D's build folder began with the ECO. Round 1 read setup
+0.132 ns slow and hold +0.002 ns fast on its extraction, sized up 32 drivers, buffered 10 SRAM address pins over
their slew limit (6 buffers, 1 tie) and chose the groups' delay cells again, which brought ``store_capture`` to
+0.169 to +0.366 ns slow; after repair setup read +0.229 ns and hold +0.038 ns, and 472 routed nets changed. Round 2
read hold -0.066 ns on round 1's routes, repaired it to +0.050 ns fast with setup +0.218 ns slow, and changed 55 nets.
The views' session then warned on 2,065 SPEF lines (``STA-1652 ... pin eco_slew60489:8 not found``): ``insert_buffer``
numbers a slew buffer and its net from one counter, so with six buffers four nets took the names of other buffers,
and the reader took their nodes for pins. Commit da9d1b5 names the nets apart. The run was stopped there; these are
the ECO's own figures, not sign-off's.

Outcome
-------

D is adopted, tree and pins together: the tree alone left the latest sink at 3.03 ns, and the pin alone at 3.34 ns
in the earlier trial. The tree takes about half the clock buffer area of the tree builder's and 35% fewer hold
buffers. Routed, its latest sink is 2.666 ns and its skew 0.507 ns at the slow corner, within their limits, and its
nominal latency is 0.01 ns over its budget of 2.10 ns. The pins move in the Integration Notes (section Pins) and the
Homam-SQR Specification (sections Floorplan and Clock tree and skew schedule). Not yet made: the ECO with named
nets and ``make signoff`` on D.
