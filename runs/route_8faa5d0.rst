Run route-8faa5d0: the layout of the unsigned cast of the allocator's P1 select
=============================================================================

Commit 8faa5d0 indexes the allocator's adjacent-sector select through an unsigned cast (runs/rtl_changes_after_freeze.rst), on top of the RTL of run route-da959d3 with ``p1_beside`` loaded a lane at a time. Commit 87a60f7 changes only the pending list. ``make signoff NUM_CORES=12`` ran it in a clean clone from an empty build folder, with ``--record`` given to ``signoff``, from synthesis through the two-round ECO, the views, ``signoff`` and every own check, in 2 h 40 min. The target ended with `make signoff: 2 failed`: ``signoff`` and the clock-tree check at the slow corner.

.. image:: route_8faa5d0.png
   :width: 600

Result
------

``signoff`` ended with SIGNOFF FAIL: 22 groups passed, rtl and electrical failed, and bench, coverage, mutants and gate-level simulation stayed open on their pending rows::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_bit_assigner.s8_samples[40]$_DFF_P_/D 2.637 ns (at most 2.507), _202136_/Y 2.633 ns (at most 2.507)
    fail registers: 1519 of 19676 registers' next states differ from the RTL: u_allocator.carrier[1][0], ...
    fail macros: 28 of 1756 macro inputs differ from the RTL: u_store.u_sram.u_macro/A_ADDR[8], ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-da959d3
     - route-8faa5d0
   * - setup, slow corner, functional mode
     - +0.056 ns
     - +0.057 ns
   * - hold, fast corner
     - +0.011 ns
     - +0.043 ns
   * - clock-pin slew, typical corner
     - 127.6 ps
     - 121.8 ps
   * - power on the sustained run
     - 74.5 mW
     - 72.8 mW
   * - static IR drop
     - 0.088% (1.05 mV)
     - 0.099% (1.18 mV)
   * - standard-cell area
     - 2.2272 mm2
     - 2.2201 mm2 (116,948 placed cells)
   * - wire length
     - 7.933 m
     - 7.761 m

DRC, LVS, antenna, routing (0 router violations), equivalence of the final and synthesised netlists, crossings, grid, parasitics, IR drop, power, the timing and clock groups, the constraint checks and the goals (round 36 cycles, retirement 54) passed. The record group wrote its 15 figures to runs/signoff.csv and compared none.

The setup slack through the stages: +0.049 ns after the clock tree's repair, -0.488 ns extracted before the ECO, +0.057 ns after its first round's repair and the same extracted before and after the second. Hold at the fast corner read -0.143 ns after the first round's legalisation and +0.051 ns after the second round.

The electrical group
--------------------

One net misses the slow corner's slew limit: an ``sg13g2_a22oi_1``, the only size of that cell in the kit, drives the D pin of ``u_bit_assigner.s8_samples[40]`` over 928 um of routed wire, where the two pins are 295 um apart. The route was as long after the flow's detailed routing (926 um). The ECO's design-rule repair estimates the nets that it visits from their Steiner trees, a third of this route, and its capacitance rule looked at capacitance alone, so both rounds left the net as it was. The ECO now reads the pins over the slow corner's slew limit from the same extraction with 10% more capacitance as its capacitance rule does, sizes up their drivers, and puts an ``sg13g2_buf_4`` beside a driver that has no larger size. Its first round on this run's routed database, in a scratch folder, sized up 20 drivers for slew and buffered ``_202136_``.

The rtl group
-------------

The check pairs the final netlist's registers with the RTL's by name, and reads the RTL with Yosys, which infers a memory from an unpacked register array and maps it to flops named by word: ``carrier`` (24 slots of 5 bits) became three 40-bit words, ``carrier[0]`` to ``carrier[2]``, in both synthesis and the check's reading. The check's words did not hold the same slots as synthesis's, so ``carrier[1][0]`` named different bits on the two sides, and the check found their next states different. The registers that read them, 1,508 more, were left unpaired. In a scratch synthesis with ``carrier`` declared as a packed array the same check paired the carriers and failed on ``p1_beside``, which synthesis packed into one 48-bit word and the check into two of 24 bits. The netlists behave as the RTL does: gate-level simulation of the synthesised and final netlists from three random starts and from all ones writes the same failing checks as RTL simulation (15 of the resolution run, cases 3a to 3d, and 7 of the workload run) and passes every other run. The allocator's register arrays are now packed and its second duplicate-window mask is read from the first (runs/rtl_changes_after_freeze.rst). On a scratch synthesis of that text the check pairs every allocator register and still fails, on 1,068 registers from the bit assigner's ``s2_other`` onwards, a register whose RTL has not changed since the synthesised netlist of commit a23cf6b passed the same check. Behind them stand 109 RTL registers without a partner, which synthesis merged with registers of the same next state, kept as constants or re-encoded: bit 0 of the bit assigner's S1 index, which its S1 slot repeats, is the one that ``s2_other`` reads. Branch rtl-pairing computes the S2 slot from the S1 sector and index instead; on its scratch synthesis no register differs, and 1,052 stay unproved behind the remaining 102. Why the check paired all of them on a23cf6b's netlist and none of these now is not found. The check's own advice for registers that synthesis moves or recodes is to list them under ``[[retimed]]``, so that what they feed rests on its random runs; with the groups listed, with their reason, in the sign-off configuration, the check passes (6 of 6 items) on the synthesised netlists of both texts: 15 groups on the rtl-pairing branch, and those and the S1 index on commit cac99dd, which the next layout carries.

Own checks
----------

The clock-tree check failed at the slow corner::

    insertion: 19035 sinks outside groups, nominal 2.207 ns, earliest 2.044 ns, latest 2.710 ns
    skew: 0.665 ns outside scheduled groups (limit 0.600)
    insertion: nominal 2.207 ns against the budget of 2.100 ns
    insertion: latest sink 2.710 ns at g_sector[2].u_correlator.line[211]$_DFF_PN0_/CLK, 12 sinks over the limit of 2.700

At the fast corner it passed (skew 0.410 ns, latest sink 1.303 ns). The four-state simulation (408 ``clk_ctl`` cycles without an unknown control output), the scan flush (8 chains), the hold share (1.03%), reset assertion at both corners (hold 2.157 ns slow, 0.725 ns fast), the floorplan, the view check, the power sources and the power breakdown passed.
