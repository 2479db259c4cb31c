Run route-7a73d0c: the layout of main, not finished in its session
=================================================================

Commit 7a73d0c carries the allocator's takeover, the RTL change that keeps every register in a flop of its own, the clock-tree stage with its levels on the shortest paths from their drivers and its gate copies beside their drive buffers, and the removal of single-load rebuffer chains after the tree's setup repair. ``make signoff NUM_CORES=8`` ran it in a clean clone from an empty build folder, with ``--record`` given to ``signoff``. Synthesis, the floorplan and placement ran at commit e5b2002, whose stage inputs are the same by content, and the run went on from the clock tree at 7a73d0c. The run reached the final database, and the session ended during its ``signoff`` step, so it has no full verdict. Two checks ran on the final database beside it:

.. image:: route_7a73d0c.png
   :width: 600

``signoff run --only slack`` failed setup at the slow corner in functional mode, with hold passing::

    figures: period_ns=8.333 setup_slack_ns=-0.2643 hold_slack_ns=0.043357

The worst endpoints are registers of ``g_sector[2].u_correlator.line``. The clock-tree check, extracting the database itself, passed at the slow corner::

    insertion: 19077 sinks outside groups, nominal 2.016 ns, earliest 1.857 ns, latest 2.424 ns
    skew: 0.567 ns outside scheduled groups (limit 0.600)

The fast corner, the other groups of ``signoff`` and the other own checks were not run.

Stage figures
-------------

Slow corner for setup, fast corner for hold, as the flow's sessions print them::

    post_cts: 21 single-load rebuffer cells removed
    post_cts: slow setup wns 0.051 tns 0.0, hold wns 0.181 tns 0.0
    post_cts: slow setup wns -0.030 tns -0.0, hold wns 0.183 tns 0.0
    eco before: slow setup wns -0.343 tns -1.8, hold wns 0.127 tns 0.0
    eco repaired: slow setup wns 0.014 tns 0.0, hold wns 0.127 tns 0.0
    eco placed: slow setup wns 0.072 tns 0.0, hold wns -0.114 tns -0.6
    eco before: slow setup wns -0.492 tns -2.1, hold wns 0.129 tns 0.0
    eco repaired: slow setup wns 0.051 tns 0.0, hold wns 0.129 tns 0.0
    eco placed: slow setup wns 0.064 tns 0.0, hold wns 0.035 tns 0.0
    eco placed: fast setup wns 3.241 tns 0.0, hold wns -0.045 tns -0.1

At global route, after repair, setup read -0.650 ns at ``u_bit_assigner.s9_energy[18]`` (route-7b39524: -0.185 ns at ``s9_energy[16]``). On the repaired database with placement parasitics that path holds ten ``rebuffer`` cells in series, and its capture clock arrives 0.32 ns before its launch clock (0.17 ns on route-7b39524's tree). The first ECO round's repair, estimated on Steiner trees for the nets it changed, read +0.072 ns, and the extraction of its routes -0.492 ns, again at the energy sum; the second round repaired that to +0.051 ns before legalisation. The ECO printed the nominal ``clk_core`` latency at 1.909 ns slow and 0.823 ns fast (route-7b39524: 2.000 and 0.869 ns), an estimate that the clock-tree check does not share.

Open
----

Setup misses by 0.264 ns at the correlator's line registers, which the ECO's estimates did not show. Its stage figures show two things to read on the next run: the bit assigner's energy sum, whose launch and capture clocks the new tree places 0.15 ns further apart than the old one, and hold at the fast corner after the second round's legalisation (-0.045 ns), which that round does not repair again.
