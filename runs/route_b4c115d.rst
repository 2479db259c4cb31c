Run route-b4c115d: the energy sum over two stages
=================================================

Commit b4c115d carries the RTL of main before the suspect flag, that is, every mend of run route-558813c's RTL (the takeover's grid condition and the amplitude ceiling) and the bit assigner's chip energy summed over S7 and S8. ``make signoff NUM_CORES=8`` ran it in a clean clone from an empty build folder, with ``--record`` given to ``signoff``, from 20:45 UTC. Synthesis to the routed and reported base database took about 3 hours, and each ECO round about an hour.

.. image:: route_b4c115d.png
   :width: 600

Result
------

The run has no verdict yet: ``make signoff`` was in its ECO when this record was written. The figures below are the flow's own, slow corner for setup and fast corner for hold, from its sessions' logs::

    post_cts: 3 single-load rebuffer cells removed
    post_cts: slow setup wns 0.026 tns 0.0, hold wns 0.126 tns 0.0
    post_cts: fast setup wns 3.547 tns 0.0, hold wns 0.047 tns 0.0
    post_global_route: 9 single-load rebuffer cells removed
    post_global_route before: slow setup wns -0.130 tns -0.1, hold wns 0.171 tns 0.0
    post_global_route repaired: slow setup wns 0.025 tns 0.0, hold wns 0.175 tns 0.0
    eco before: slow setup wns -0.058 tns -0.1, hold wns 0.070 tns 0.0
    eco before: fast setup wns 3.506 tns 0.0, hold wns -0.050 tns -0.1
    eco placed: slow setup wns 0.083 tns 0.0, hold wns 0.152 tns 0.0
    eco before: slow setup wns 0.045 tns 0.0, hold wns 0.152 tns 0.0
    eco before: fast setup wns 3.246 tns 0.0, hold wns -0.016 tns -0.0
    eco placed: slow setup wns 0.085 tns 0.0, hold wns 0.161 tns 0.0
    eco before: slow setup wns 0.081 tns 0.0, hold wns 0.150 tns 0.0
    eco before: fast setup wns 3.246 tns 0.0, hold wns 0.050 tns 0.0

Each ``eco before`` line reads the routed database of the round before with the ECO's own extraction. The global route had no overflow (33.86% of the resources used), and the first detailed route ended with no violation. The ECO's first round read a nominal ``clk_core`` latency of 1.888 ns slow and 0.812 ns fast, and moved the store's capture group to +0.266 to +0.360 ns and the ring's to +0.230 to +0.347 ns at the slow corner, against the plan's +0.30 ns.

.. list-table:: Against route-e81f891, whose RTL summed the chip energy in one stage
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-e81f891
     - route-b4c115d
   * - setup at global route, after repair
     - -0.611 ns
     - +0.025 ns
   * - setup of the routed base database, ECO's extraction
     - -0.204 ns
     - -0.058 ns
   * - setup after the first ECO round, ECO's extraction
     - -0.388 ns
     - +0.045 ns
   * - hold after the first ECO round, ECO's extraction
     - +0.135 ns
     - -0.016 ns
   * - setup and hold after the second ECO round, ECO's extraction
     - -0.437 ns, +0.135 ns
     - +0.081 ns, +0.050 ns

The energy sum no longer binds at global route or after the first ECO round. The first round found 63 hold endpoints on the routed base database and inserted 60 hold buffers. On its routes the second round read -0.016 ns at the fast corner at 5 endpoints and inserted 3 more, so its placed estimate reads +0.050 ns. The third round read the second round's routes at +0.081 ns setup and +0.050 ns hold, so the layout met both on the ECO's own extraction before that round's changes.

Not run
-------

The third ECO round was routing when this record was written. Its final report and GDS, the views, ``signoff`` and every own check of ``make signoff`` had not run, so there is no sign-off figure of this layout. The suspect flag (commit ee02a00) is not in this RTL, so this layout is not the one that the RTL of main needs.
