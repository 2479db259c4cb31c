Run route-558813c: the RTL of main to global routing
====================================================

The RTL of commit bbc020e (the takeover's grid condition and the bit assigner's amplitude ceiling) went through the flow in a clean clone with ``make signoff NUM_CORES=4``, from the synthesis and placement that CI at bbc020e had built there, and took commit 558813c's ECO change, which touches no earlier stage, during its clock-tree stage. The run was stopped during its first detailed route, to give its cores to the sign-off of run route-e81f891, so it has no routed database and no verdict.

Stage figures, slow corner for setup, fast corner for hold::

    check_loops: grant_and_mark worst slack 1.409 ns
    post_cts: 12 single-load rebuffer cells removed
    post_cts: slow setup wns 0.036 tns 0.0, hold wns 0.143 tns 0.0
    post_cts: fast setup wns 3.475 tns 0.0, hold wns 0.046 tns 0.0
    post_global_route: 23 single-load rebuffer cells removed
    post_global_route before: slow setup wns -0.067 tns -0.3, hold wns 0.184 tns 0.0
    post_global_route repaired: slow setup wns 0.007 tns 0.0, hold wns 0.184 tns 0.0

The global route had no overflow (33.98% of the resources used). Against route-e81f891, whose global route read -0.611 ns after repair, this placement met setup at global route, so the added compare in the allocator's takeover and the ceiling in the bit assigner do not bind there. Detailed routing, the ECO, the extraction and every check after global routing were not run.
