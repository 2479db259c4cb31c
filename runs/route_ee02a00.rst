Run route-ee02a00: the RTL of main with the suspect flag
=======================================================

Commit ee02a00 carries the RTL of main: every mend of run route-b4c115d and the suspect flag that limits the allocator's takeover. ``make signoff NUM_CORES=4`` ran it in a clean clone from an empty build folder, with ``--record`` given to ``signoff``, from 23:17 UTC, beside run route-b4c115d at eight threads.

Stage figures, slow corner for setup and fast corner for hold, as the flow's sessions print them::

    post_cts: 13 single-load rebuffer cells removed
    post_cts: slow setup wns 0.018 tns 0.0, hold wns 0.079 tns 0.0
    post_cts: fast setup wns 3.620 tns 0.0, hold wns 0.047 tns 0.0
    post_global_route: 6 single-load rebuffer cells removed
    post_global_route before: slow setup wns -0.079 tns -0.2, hold wns 0.157 tns 0.0
    post_global_route repaired: slow setup wns -0.043 tns -0.1, hold wns 0.157 tns 0.0
    check_loops: PASS both loops at least 1.0 ns

The global route had no overflow (33.73% of the resources used). The repair's passes ended on the allocator's P1 to P2 path, at ``u_allocator.p2_weaker_max[0]``, where the takeover's pick removes a slot from the weaker set. The same path, into ``p2_stronger_max[0]``, was the worst of route-b4c115d's global route and repaired to +0.025 ns there. The suspect flag changes no logic on it: the allocator keeps one flag per slot as before, under a new name.

The detailed route ended with no violation after about an hour at four threads. Not run when this record was written: the final report, the ECO, the extraction, ``signoff`` and every own check, so this layout has no verdict.
