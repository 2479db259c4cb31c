Trial: the slot one bit before a candidate left out of its screening, and a takeover at one bit
==============================================================================================

Resolution case 3a loses the 56-bit squitter at 487 to a false start at 477, made of two lone pulses and the squitter's own preamble pulses, whose slot decodes the squitter shifted right by one bit as a codeword. The squitter's own start fails the explained test on the false slot's amplitude (``H`` 3,776 against ``S`` 17,376) and, crowded by that slot, loses the masked-edge credit of the slot at 107 for its ``W(0)`` of -992.

The trial changed two rules, on top of the RTL of commit 7764678. The correlator's slot pass left a slot that starts exactly one bit before the candidate (``u(j) = 74``) out of ``G``, ``H`` and the crowding sum, keeping it in ``S``, ``Band`` and ``Aligned``, because only its preamble lies under the candidate's scored chips. The allocator let a detection exactly one bit after a young carrier of its sector take it over when the carrier's amplitude was at most the detection's. Each rule alone was not enough: with the correlator rule only, 487 opened a slot of its own whose record failed the CRC, and 477 still sent the shifted word.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - 7764678
     - Trial
   * - resolution, six and ten slots a sector
     - 13 of 2,649 checks failed (3a, 3c, 3d, 3j)
     - 11 of 2,651 (3c, 3d, 3j); 3a gives 58da8a5b41c18a once at 487 and no shifted word
   * - workload
     - 7 of 3,011
     - the same 7 checks
   * - release
     - pass, ``DETECTIONS`` 46, ``DUPLICATES`` 0
     - pass, ``DETECTIONS`` 47, ``DUPLICATES`` 1
   * - the nine other runs
     - pass
     - the same logs

Not adopted. A scratch copy of the testbench added two real 56-bit DF11 replies to 3a's traffic, at 477 and one bit later at 487. At 400 and then 320 a sample, the RTL of 7764678 delivered the first and lost the second, while the trial lost both, because the detection at 487 reads an amplitude at least that of 477 although its pulses are weaker. At 320 and then 400 both RTLs lost both, the earlier one with a shifted word marked CRC correct and the trial without it. The trial therefore loses a message that the RTL before it delivered. The same pulses can also form a false start 35 samples before a squitter, which the trial does not reach (found by reading, not simulated).

All figures are RTL simulations on Verilator 5.046 with ``+define+FUNCTIONAL`` and the kit's models, the ten-slot build from a scratch copy with ``SLOTS_PER_SECTOR`` 10, and the pair probe from a scratch copy of the testbench. The pair alone in the air and at equal levels, gate-level simulation, coverage, mutants, the loop check and every flow step were not run. A takeover at one bit would need a flag from the correlator that tells whether the later start's chips 2 and 9 hold pulses that the earlier slot's preamble cannot explain; that was not tried.
