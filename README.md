# Homam-SQR

Homam-SQR is the overlapping-squitter resolver of a four-sector 1090 MHz ground receiver. Four 16-bit magnitude streams at 10 MSPS come in, a preamble correlator in each sector opens message slots, one bit-assigner engine decodes every slot chip by chip and splits the energy of overlapping squitters between them, and a corrector checks the Mode S CRC-24, repairs up to five low-confidence bits and sends each message as a timestamped eight-word record on AXI4-Stream. Control and status registers sit on AXI4-Lite. The block is one flat level, `homam_sqr`, in IHP SG13G2 at 120 MHz, with six SRAM macros, taken through OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout of run route-7b39524](runs/route_7b39524.png)

| Colour | Unit | Colour | Unit |
|---|---|---|---|
| red, orange, yellow, brown | correlators of sectors 0 to 3 | maroon | ring-buffer logic of each sector (packers, read capture) |
| green | slot table | blue | bit assigner |
| purple | slot allocator | magenta | corrector |
| cyan | store | teal | output FIFO |
| olive | control registers | lime | statistics counters |
| navy | sample crossing | grey | clock trees, hold and repair buffers, other cells |
| dark grey | SRAM macros | light grey | empty rows |

**Status: not signed off.** Release 1.2 (the RTL of commit c0b8030 through the flow of commit 29f1d45, run route-29f1d45, SIGNOFF OPEN with every own check passing) is the last release. The RTL of main differs from it by the changes listed in `runs/rtl_changes_after_freeze.rst`: copies of one message in adjacent sectors form groups with one carrier each, every lag that a bit-assigner visit uses is read in one cycle, a slot of no message on silence and the all-zero word give no record, the adjacent-sector compares are registered and indexed through unsigned casts, the allocator's arrays are packed, no two RTL registers share a flop, so that the rtl check proves every register with no `[[retimed]]` list, a decided bit with a quiet first chip caps its slot's tracked amplitude at its second chip's raw energy, the bit assigner sums a chip's energy over two stages, and a detection more than twice as strong as a young slot that starts up to one bit before it takes that slot over when either detection is suspect (on an open slot's grid with pulse edges of that grid in its chip 4 or 5). The last layout that finished is run route-e81f891, of the RTL of commit 7a73d0c: SIGNOFF FAIL, 23 groups passed, the rtl check among them with no `[[retimed]]` list, and slack failed by 0.402 ns at the bit assigner's energy sum (hold +0.051 ns), with every own check passing (runs/route_e81f891.rst). Run route-b4c115d, which sums the energy over two stages, met setup at global route (+0.025 ns after repair) and, on the ECO's own extraction, read +0.045 ns setup and -0.016 ns hold after its first ECO round and +0.081 ns and +0.050 ns after its second; its `make signoff` was in its third ECO round at this commit, so it has no verdict (runs/route_b4c115d.rst). Run route-ee02a00, the RTL of main, finished its detailed route with no violation (-0.043 ns at global route after repair, no overflow) and has no verdict either (runs/route_ee02a00.rst). Release 1.3 is not declared, because no layout that carries the RTL of main has passed `signoff` with every own check passing. The design is signed off only when `make signoff` ends with SIGNOFF PASS and every own check passes; each open item stands in `signoff/pending` and under Open items below.

## Releases

| Release | Run | Verdict | Open, with its figure on that run |
|---|---|---|---|
| 1.0 | route-cd0d1f3, repeated at the release commit 70eeea7 (runs/release_70eeea7.rst) | SIGNOFF OPEN, 21 groups passed, none failed | workload run and the groups that need it; 10 pins over the capacitance limit (worst 333.6 fF against 300); own checks: `clk_core` latest sink 3.227 ns, reset assertion through the clear arcs (-3.006 ns) |
| 1.1 | route-8f2c223, repeated at the release commit 30c7a3d (runs/route_8f2c223.rst) | SIGNOFF OPEN, 22 groups passed, none failed | workload run and the groups that need it; own check: `clk_core` latest sink 3.184 ns, skew 0.663 ns |
| 1.2 | route-29f1d45, repeated at the release commit 695334c (runs/route_29f1d45.rst) | SIGNOFF OPEN, 23 groups passed, none failed | workload run and the groups that need it; every own check passes |

Release 1.2 is the RTL of commit c0b8030 through the flow of commit 29f1d45. What each later change to the RTL mends, and why, is in `runs/rtl_changes_after_freeze.rst`; what each layout run found is in its record under `runs/`.

## RTL freeze

The RTL was frozen at the content of `rtl/` in commit 4bca67b. At 52% starting utilisation its netlist gives a die whose bounding rectangle is 2926.08 um wide and 2097.90 um high (6.139 mm2), less a notch of 1013.28 x 827.82 um at the north-east corner; the core lies 15 um inside it. Changes since, each with its reason, are listed in `runs/rtl_changes_after_freeze.rst`.

## Targets

Measured figures name the run that made them (runs/). Sign-off figures are at extracted parasitics with sign-off's capacitance scaling.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, both modes, every corner | 0 ns | **-0.402 ns slow, functional mode (missed)** after the three-round ECO; +0.065 ns on route-7b39524 | route-e81f891 |
| hold, both modes, every corner | 0 ns | +0.051 ns fast, functional mode | route-e81f891 |
| slew, capacitance and fanout limits | Liberty | met at every corner | route-7b39524 |
| clock-pin slew at typical | 150 ps | 121.0 ps | route-7b39524 |
| `clk_core` insertion delay, every sink | 2.7 ns | 2.434 ns slow, 1.136 ns fast (nominal 2.014 ns slow, within its budget of 2.10) | route-e81f891 |
| `clk_core` skew outside scheduled groups | 0.6 ns | 0.581 ns slow, 0.362 ns fast | route-e81f891 |
| scheduled groups within 150 ps of plan (+0.30 slow, +0.15 fast) | 150 ps | ring +0.266 to +0.377, store +0.295 to +0.336 slow; ring +0.108 to +0.229, store +0.164 to +0.189 fast | route-e81f891 |
| hold buffers | under 8% of standard-cell area | 0.82%, 1,121 buffers | route-e81f891 |
| starting utilisation of the fixed L core | 52% at the freeze | 52.0% (RTL b09dc9f), 52.3% (RTL 1ca4545) | route-7e7244e, route-1ca4545 |
| static IR drop per rail | 2.5% | 0.092% (1.10 mV) at 73.6 mW on the sustained run's activity | route-7b39524 |
| grant-and-mark loop setup at placement | 1.0 ns | 1.625 ns | CI at ad10c1e |
| syndrome trial loop setup at placement | 1.0 ns | 6.649 ns | CI at ad10c1e |
| assigner round (`FIGURE round_cycles`) | 60 cycles | 36 cycles, recorded by `signoff` from the sustained run | route-7b39524 |
| corrector retirement (`FIGURE retire_cycles`) | 64 cycles | 54 cycles, recorded from the sustained run | route-7b39524 |
| placed cells | about 31,000 in the requirements' estimate; about 103,000 planned at six slots a sector, the least the requirements allow, since the first synthesis showed the estimate three times too small (runs/size_and_slots.rst); locked at 206,000 | 116,912 in `signoff`'s count of the final layout | route-7b39524 |
| router violations, antennas, LVS | clean | router 0, antennas and LVS clean after the ECO | route-7b39524 |
| DRC | clean | clean with the kit's main rules (the extra rule set is left out, as a run of this size does) | route-7b39524 |

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `homam_sqr.sv` is the top |
| `tb/` | self-checking testbench, reference model and the four-state testbench |
| `formal/` | the proof behind the read data's three-period clear arcs (`make formal`) |
| `doc/` | specification (`specification.rst` and `units/`), interface, integration notes, design review |
| `flow/` | ORFS configuration, constraints by mode, and the floorplan, grid, scan, placement and clock-tree hooks |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |

## Use

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, SymbiYosys, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` is a scratch folder; every result is rebuilt from committed files.

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run signoff/homam_sqr.toml --only lock,design,bench,coverage`, the flow through global placement with its checks (constraints, floorplan and scan targets, loop slack), `signoff run --early` on the placed database, the four-state simulation and `make formal` |
| `make formal` | proves with SymbiYosys that the read data register loads at neither of the first two `clk_ctl` edges after the core reset asserts, covers a read at the third, and sees the proof fail on a design whose core samples `rst_core_n` itself |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `final` | flow stages; each reruns only when the content of its inputs changes |
| `make eco` | the timing ECO on the routed database (`flow/scripts/eco.tcl`) in up to three rounds, each later one on the extracted routes of the one before and only where they miss a limit, written as the variant `base_eco` and streamed |
| `make views` | hand-off views of the judged variant in `build/views`: GDS, abstract LEF of the L with the notch free, Liberty models and SPEF for the slow and fast corners, the netlist, and a standalone SDC for each mode and corner (doc/integration.rst) |
| `make check-views` | reads the LEF, Liberty and SDC around one instance of the block and checks the outline, the pins against the RTL's ports and that every port is constrained |
| `make power-sources` | rewrites the IR-drop feed points (`signoff/homam_sqr.power.toml`) from the floorplan |
| `make signoff` | everything above from a clean checkout, then the whole `signoff run` and the own checks; it fails unless every one passes. It writes the generated document tables under `build/doc` and leaves the checkout as it was |
| `make doc-tables` | copies the tables that the last `make signoff` wrote (the measured skew schedule and the integration figures) into `doc/` |
| `make timed-resets` | DR-06's timed gate-level run: the final netlist with the slow corner's SDF in Icarus Verilog, both resets asserted at eight phases (about 17 minutes, outside `make signoff`) |

The own checks that `make signoff` runs cover what `signoff` does not: the scan-shift flush (`scripts/scan_flush.sh`, every chain traced on the database and shifted in Verilator), the four-state simulation, the clock tree's insertion delay, skew and scheduled groups at each corner (`scripts/check_clock_tree.tcl`), the hold-buffer share (`scripts/hold_share.tcl`), the timing of reset assertion through the registers' clear arcs into the other domain (`scripts/reset_arcs.tcl`, design review DR-06), the floorplan and scan targets (`scripts/check_floorplan.tcl`), the feed points against the floorplan, the view check, the power by group and the clock network's parts (`scripts/power_breakdown.py`, from `signoff`'s power report), and the generated tables of the skew schedule (`scripts/skew_table.tcl`, doc/skew_schedule.rst) and the integration notes (`scripts/integration_table.tcl`, doc/integration.rst). `SIGNED_VARIANT=base` judges the routed database without the ECO.

`.ci/run` calls `make ci`. With an empty HOME it took 20 minutes with three threads beside a layout run at commit 7a73d0c, 30 minutes with four at commit c8c5f98, and 37 minutes with four beside two layout runs at commit ad10c1e. The design has one level, so no flat timing across levels is needed.

## Open items

Each item that `signoff` judges stands in `signoff/pending` with its figure.

- Setup missed by 0.402 ns on route-e81f891 at the bit assigner's energy sum, a sum of five 16-bit samples in one stage (runs/route_e81f891.rst). The RTL of main sums pairs of samples in S7 and the rest in S8. On run route-b4c115d that path no longer binds at global route or in the ECO, whose own extraction read +0.081 ns setup after its second round, but no layout with the change has been through `signoff` yet.
- The testbench's workload run fails. Under six-deep overlap in every sector the RTL grants 54 of 64 detections, 29 of them squitters of the traffic, opens 20 of 24 slots and gives records that no case expects; the losses come from the correlator's screening tests (runs/workload_floor.rst). Three other screening rules were tried and not adopted, for the losses that their records give (runs/workload_attempt2.rst, runs/workload_attempt4.rst, design review DR-24 to DR-28 and DR-34 to DR-48). Coverage, mutants and the workload run at gate level cannot be judged while it fails; their last scratch figures stand in `signoff/pending`.
- The testbench's resolution run fails in cases 3a, 3c, 3d, 3j and 3m (14 checks). A candidate made of a message's preamble pulses and other energy a few samples or one bit from that message passes the correlator's screening while the message's own start is dropped or delayed, and once a slot of no message is open nothing ends it while its pulses are absent. So a squitter is delivered shifted by one bit, marked CRC correct, and the real one is lost (3a); squitters of traffic two to three deep are lost (3c, 3d); and three squitters of the traffic before a squitter alone in the air are lost (3j). The amplitude ceiling of the bit assigner (Decoder, Tracking) lets that squitter leave with its sent bits. The allocator's takeover (Decoder, Slot allocator), which needs one of the two detections to be suspect, mends cases 3b, 3k and 3l and gives 3d's last squitter its own start, but in 3d only because the suspect detection at 11585 takes the slot of the real squitter at 11578. It cannot reach 3a, where the false start is the stronger; a takeover at one bit with the earlier slot left out of the later candidate's screening mended 3a but lost a real reply of a pair one bit apart, so it was not adopted (runs/one_bit_takeover_trial.rst). With only a suspect slot one bit before the candidate left out of its screening, 3a's own start at 487 qualifies, but it is suspect too, because the lone pulse at 512 puts edges in its chip 5, so a takeover at one bit by a detection that is not suspect does not reach it (scratch RTL simulation). Peak selection over one bit and over six starts, and an explained test on the candidate's own grid, were tried and not adopted (runs/peak_window_trial.rst). In case 3m a 112-bit squitter whose pulses start 0.613 of a sample after set 9085 leaves with timestamp 9087 instead of 9085 or 9086, because the candidate at 9087, on the chip grid of an earlier squitter, qualifies with amplitude ``P'`` 2,381 against ``E`` 1,112 and 1,767 for those at 9085 and 9086, and peak selection compares the two kinds of amplitude. Three rules that weigh such a start against its neighbours mended 3m but lost messages that the RTL delivers, so none was adopted (runs/suspect_peak_trial.rst). A scratch sweep of sub-sample starts near a 112-bit slot's grid gave three more such timestamps one sample late and three one sample early, and a pair of DF11 squitters 10 samples apart gave the second shifted by one bit at the first one's start, marked CRC correct, as in 3a (runs/rtl_changes_after_freeze.rst).
- The takeover still lets a suspect detection take the slot of a real weaker squitter up to one bit before it (3d's 11578), and lets a detection more than twice as strong take the slot of a real squitter that is suspect, as when a slot on its grid puts an isolated data pulse in its chip 4 or 5. It keeps a false start that is not suspect, such as one made of the data of a message that has no slot, beside the real one (Decoder, Limits). In the cycle after a takeover, the detection's reserved spare slot still reads as used with the detection's start, so a copy in an adjacent sector granted in that cycle could join the spare slot's group. This was found by reading the RTL, and no case tests it.
- On the RTL before the grid condition, a probe of case 3k showed a slot opened by a detection at 720, inside the first squitter's data, that ended without any outcome counter, so `DETECTIONS` read one more than its outcomes. With the grid condition that detection does not occur. Its cause was not traced, so whether a slot can end uncounted in other traffic is not known.
- In a ten-slot scratch build (RTL of ee02a00) the sectors run fails two checks. Its expected `SLOT_SHADOW` sets bits above 31, which the simulator wraps into bits 0 to 7, and `SLOT_OPEN` read 0x400 (sector 1's slot 0 open) where the run expected every slot closed once the shadows had left. The second was not traced, so whether the RTL or the run's waiting time at ten slots is at fault is not known. The resolution and workload runs give the same failing lines at six and ten slots.
- The bit assigner's amplitude ceiling (Decoder, Tracking) is set only by a bit whose first chip is quiet, because the first chip's raw energy is not kept, so a slot of no message whose bits all put their pulse in the first chip keeps its amplitude.
- The rtl check proves every register with no `[[retimed]]` list on the routed layout of run route-e81f891 (RTL of 7a73d0c); the RTL of main since then has no routed layout. Why commit 8faa5d0 changed the check's result, when the two registers that shared a flop were already in the RTL before it, was not found.
- The empty-bit count (Decoder, Empty bits) counts raw energy only, so a slot of no message on energy that other slots explain is not marked and, with `DELIVER_FAILED` set, leaves a failed record. Such a slot still passes the CRC where its bits form a codeword other than the all-zero word, as a message decoded a bit late does (3a, 3j). A weak message under a stronger one on its grid, whose bits 1 or 2 put a pulse in the chip where the stronger one's last preamble pulses come out about one weak pulse above its tracked amplitude, needs flips to pass; no case tests it.
- The ECO sizes the six leaves at SRAM clock pins to `sg13g2_buf_16`, because the clock-tree stage builds every leaf as an `sg13g2_buf_8`.
- The grid feeds rail ends at the core edges, the notch and the macros from one side, for up to 60 um; the flow's own IR report reads 4 to 5% on its default activity, mostly from that activity, the database's ten-times Metal1 resistance and false links in the solver's VSS model (runs/ir_drop_29f1d45.rst). `signoff` reads the drop on the sustained run's activity.
- The resolution run takes 10.36 ms of sample time against its 12 ms watchdog and 52 to 56 s alone in Verilator with cases 3l and 3m, against 9.46 ms and 46 to 47 s before them. The twelve runs took 100 s together in `signoff`'s bench group at commit 243adfb with four threads, against the 40 s that `signoff` asks of a bench that gates and mutants repeat. The registers run took 4.8 s of them for 1.07 ms of sample time.
- DR-06's timed gate-level run (`make timed-resets`) applies the slow corner's delays in Icarus Verilog, which evaluates no setup, hold, recovery or removal check, and runs at the slow corner only; the assertion margins rest on `scripts/reset_arcs.tcl`.
- The size is about three times the requirements' 31,000 placed cells even at six slots a sector, the least the requirements accept (runs/size_and_slots.rst).

Closed since release 1.2, in RTL simulation and on route-7b39524 unless stated:

- Every group of copies in adjacent sectors keeps one carrier, its strongest detection, whatever the grant order and on ties of amplitude; every lag that a bit-assigner visit uses is read in one cycle; a slot of no message on silence gives no record; a weak message whose pulses all share a stronger one's chips keeps its record; and the all-zero word is never delivered (resolution run, cases 1a to 1h, 2, 3e to 3i; design review DR-49 to DR-54).
- A much stronger detection up to one bit after a young slot takes that slot over when either start lies on an open slot's grid, so a message no longer leaves twice or is lost behind a false start a few samples before it (case 3b), and two squitters that both start off every grid keep a slot each (case 3k), in RTL simulation of main.
- Setup at the slow corner (+0.065 ns), the typical clock-pin slew (121.0 ps) and every slew limit at the slow corner: the ECO sizes or buffers the drivers over it on the extracted wires.
