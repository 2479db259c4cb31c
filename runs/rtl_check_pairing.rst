The rtl check and the registers that synthesis merges
=====================================================

Sign-off's rtl check compares the netlist with the RTL register by register. It pairs registers by name first, and it looks for partners by behaviour for the registers that synthesis merged, kept constant or re-encoded. Since commit 8faa5d0 it had left 1,068 registers and 28 SRAM address inputs unproved on the synthesised netlist, and the sign-off configuration listed 16 register groups under ``[[retimed]]`` to pass it. Those registers were merged or recoded, not moved. This record gives the cause and the RTL change that lets the check prove every register with no such entry.

What was run
------------

Each RTL text was synthesised with ``make synth NUM_CORES=1`` in a scratch clone. The check ran as ``signoff run SCRATCH.toml --only rtl --out DIR -D variant=base -j 1``, where the scratch configuration is the sign-off configuration with ``files.odb`` set to the clone's ``1_synth.odb`` and no ``[[retimed]]`` entry. The runs with ``--seed 1`` and ``--seed 2`` draw other random patterns for the check's search.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 14 14

   * - Synthesised netlist
     - Result
     - Registers
     - Macro inputs
     - RTL registers without a partner
   * - commit a23cf6b (seeds 0 and 1)
     - PASS, 6 of 6
     - 20,117 of 20,117 proved
     - 1,756 proved
     - none
   * - commit 8faa5d0
     - FAIL, 4 of 6
     - 1,518 of 19,674 differ
     - 28 differ
     - 277
   * - commit cac99dd (seeds 0, 1 and 2)
     - FAIL, 4 of 6
     - 1,068, 1,036 and 1,072 of 19,825 differ
     - 28 differ
     - 109
   * - commit cac99dd, synthesis without FSM recoding (``SYNTH_ARGS = -nofsm``)
     - FAIL, 4 of 6
     - 1,072 of 19,849 differ
     - 28 differ
     - 94
   * - this change (seeds 0, 1 and 2)
     - PASS, 6 of 6
     - 19,949 of 19,949 proved
     - 1,756 proved
     - none

The check's lines on cac99dd and on this change::

    fail registers: 1068 of 19825 registers' next states differ from the RTL: u_bit_assigner.s2_other, g_sector[0].u_correlator.band, ...
    note: 109 registers of the RTL have no partner: g_sector[2].u_ring.write_address[8], g_sector[1].u_correlator.weigh_high[1], ...
    PASS  rtl          6 of 6 items passed, 308 s

The netlist of a23cf6b synthesised today passes, so neither the tools nor the flow changed. Its flops carry the same names as those of cac99dd outside the allocator, with the same merged and constant registers.

Cause
-----

Synthesis stores two RTL registers in one flop where both have the same next state from reset. In the corrector ``trial_select[0]`` equals ``trial[0]`` in every cycle, and in the bit assigner ``s1_slot[0]`` equals ``s1_index[0]``, because a sector's first slot number is even. The check's list of unproved points (``points.txt``) starts at the vectors that read those bits (``trial``, ``trial_select``, ``subset`` and ``s2_other``), and its note of RTL registers without a partner names registers that synthesis merged or kept constant elsewhere: the rings' write addresses, the correlators' weight bits, the FIFO and store pointer bits and the bit assigner's writeback fields. ``signoff help logic`` says that merged registers need no setting, and on a23cf6b's netlist the same merged and constant registers were paired, so the check's pairing is taken as it stands and the RTL is changed so that no two of its registers share a flop.

Synthesis without FSM recoding keeps the corrector's three state flops under their names, but the check still fails, with the corrector's ``write_index``, ``running``, ``state`` and ``kept`` among the registers not proved, so the flow's synthesis is unchanged. Why the commit 8faa5d0 changed the result, when the duplicate pairs were already in the RTL of a23cf6b, was not found from the check's reports.

Fix
---

``trial_select[0]`` is read from ``trial[0]``, and S2 computes its slot from the S1 sector and index, so neither duplicate flop is written (RTL changes after the freeze). With the change the check proves every register, output and macro input of the synthesised netlist, at seeds 0, 1 and 2, with no ``[[retimed]]`` entry, and the entry is removed from the sign-off configuration.

The twelve bench runs (``signoff run --only bench``) write the same logs on cac99dd and on this change apart from paths and simulator times: ten pass, and the resolution and workload runs fail with the same 15 and 7 checks as before. The four-state simulation passes (408 ``clk_ctl`` cycles). No layout of this RTL has run, so the check has not yet judged a routed netlist of it, and timing of the S2 slot sum is unchecked.
