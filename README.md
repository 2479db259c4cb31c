# Homam-SQR

Homam-SQR is the overlapping-squitter resolver of a four-sector 1090 MHz ground receiver. Four 16-bit magnitude streams at 10 MSPS come in, a preamble correlator in each sector opens message slots, one bit-assigner engine decodes every slot chip by chip and splits the energy of overlapping squitters between them, and a corrector checks the Mode S CRC-24, repairs up to five low-confidence bits and sends each message as a timestamped eight-word record on AXI4-Stream. Control and status registers sit on AXI4-Lite. The block is one flat level, `homam_sqr`, in IHP SG13G2 at 120 MHz, with six SRAM macros, taken through OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout of release 1.2 (run route-29f1d45)](runs/route_29f1d45.png)

| Colour | Unit | Colour | Unit |
|---|---|---|---|
| red, orange, yellow, brown | correlators of sectors 0 to 3 | maroon | ring-buffer logic of each sector (packers, read capture) |
| green | slot table | blue | bit assigner |
| purple | slot allocator | magenta | corrector |
| cyan | store | teal | output FIFO |
| olive | control registers | lime | statistics counters |
| navy | sample crossing | grey | clock trees, hold and repair buffers, other cells |
| dark grey | SRAM macros | light grey | empty rows |

**Status: not signed off.** Release 1.2 is the RTL of commit c0b8030 through the flow of commit 29f1d45, judged by run route-29f1d45: one `make signoff` over the build folder of run route-7c60ea1, whose stages up to the final report have the same inputs by content, so it ran the two-round ECO, the views, `signoff` and every own check (runs/route_29f1d45.rst). `signoff` ended with SIGNOFF OPEN: 23 groups passed and none failed, among them setup (+0.219 ns) and hold (+0.050 ns) in both modes at every corner, clock-pin slew at typical (115.6 ps), the slew, capacitance and fanout limits, DRC, LVS, antenna, routing, equivalence, crossings, grid, parasitics, macros, the constraint checks and the figures record. Open on their pending rows are the workload run of the testbench, which fails at the correlator's screening tests under six-deep overlap, and with it coverage, mutants, power, IR drop, the throughput goals and the workload run at gate level. Every own check passes, the `clk_core` tree at both corners among them. Release 1.3 (commit f50857c) is not declared: its one `make signoff` from a clean clone with an empty build folder, run route-f50857c, was still in the ECO's first round when the session that started it ended, after 5 h of a run that needs about 6 h with ten threads, and the clock-tree check read the skew outside the scheduled groups over its limit (0.632 ns against 0.6) on that run's routed database before the ECO (runs/route_f50857c.rst). Since then the RTL has changed (runs/rtl_changes_after_freeze.rst): copies of one message in adjacent sectors are resolved as groups with one carrier each, every lag that a bit-assigner visit uses is read in one cycle, a slot whose bits hold no pulse gives no record, a weak message whose pulses a stronger one's subtraction cancels keeps its record, the all-zero word is never delivered, and the allocator makes its adjacent-sector start compares in the grant cycle. The layout of commit da959d3, run route-da959d3 (`make signoff` from a clean clone with an empty build folder, 3 h 24 min with twelve threads, runs/route_da959d3.rst), meets setup (+0.056 ns at the slow corner), hold (+0.011 ns), the typical clock-pin slew limit (127.6 ps), DRC, LVS, antenna, routing, IR drop (0.088%) and the electrical limits, at 74.5 mW. `signoff` ended with SIGNOFF FAIL: the rtl check could not pair 48 allocator flops that one whole-array assignment let synthesis flatten, so its random runs saw the registers behind them differ, although gate-level simulation of both netlists gives the RTL's logs; and the pending rows of setup and clock-pin slew from route-76ab31d still stood though both passed. Among the own checks the four-state simulation could not build that RTL text and the clock tree's nominal latency read 2.106 ns against its budget of 2.10. Commit 1d477f6 changes the RTL text so that both build, with Yosys proving the corrector and allocator equivalent to da959d3's, and commit 3c08907 registers the adjacent-sector compares without the grant, which restores the grant-and-mark loop's placement slack (1.933 ns against -0.805 ns). Its select indexed `p1_grant` through the size cast of a negative `int`, which Yosys reads as an index outside the vector, so the sectors run failed on the RTL as Yosys reads it (the mutant check's run with no mutant); commit 8faa5d0 casts through `unsigned'`, as the grant pointer does, and no layout of that RTL has been judged yet. So no release carries these changes, and release 1.2 stands. The design is signed off only when `make signoff` ends with SIGNOFF PASS and every own check passing; each open item stands in `signoff/pending` and under Open items below.

## Releases

| Release | Run | Verdict | Open, with its figure on that run |
|---|---|---|---|
| 1.0 | route-cd0d1f3 (runs/route_cd0d1f3.rst), repeated at the release commit 70eeea7 with the same verdicts and figures (runs/release_70eeea7.rst) | SIGNOFF OPEN, 21 groups passed, none failed | workload run and the groups that need it; 10 pins over the capacitance limit (worst 333.6 fF against 300); own checks: `clk_core` latest sink 3.227 ns, reset assertion through the clear arcs (-3.006 ns) |
| 1.1 | route-8f2c223, repeated at the release commit 30c7a3d with the same verdicts and figures (runs/route_8f2c223.rst) | SIGNOFF OPEN, 22 groups passed, none failed | workload run and the groups that need it; own check: `clk_core` latest sink 3.184 ns, skew 0.663 ns |
| 1.2 | route-29f1d45, repeated at the release commit 695334c with the same verdicts and figures (runs/route_29f1d45.rst) | SIGNOFF OPEN, 23 groups passed, none failed | workload run and the groups that need it; every own check passes |

Between the two releases the read-write registers and clear strobes took the control reset synchronously (runs/rtl_changes_after_freeze.rst), the reset-assertion check came to time the core reset's clear arcs into the read data over three `clk_ctl` periods, which a SymbiYosys proof (`make formal`) shows, and the ECO came to run in two rounds on extracted routes (runs/route_003af38.rst, runs/route_543d7fe.rst). The release commit of 1.1 changes the README, `runs/` and the measured skew table, which the run wrote, and no stage's input.

Between releases 1.1 and 1.2 the flow came to build the `clk_core` tree itself, with the same stages on every path, and `clk_core`, `clk_ctl` and their resets came to enter on the notch's vertical edge (runs/trial_own_tree_003af38.rst); the tree then passed the own check at both corners on run route-7c60ea1. The ECO's first round came to mend what that tree brought to sign-off: a synchroniser's first stage that the stitch left feeding a lockup latch changes places with the flop before it, the data inputs carry their `scan_clk` budgets so that hold repair sees shift mode, clock leaves at SRAM clock pins take `sg13g2_buf_16`, and clock pins over the typical slew limit, estimated from the slow corner, get a stronger scheduled cell or a buffer of their own (runs/route_7c60ea1.rst, runs/route_a213129.rst, runs/route_29f1d45.rst). No RTL changed.

Between releases 1.2 and 1.3 the testbench gained the sustained run (`+test=sustained +seed=11`): the workload run's busy bursts with every slot open, its full store and FIFO and its backlog at the corrector's pace, without the six-deep detection stress. `signoff` reads power and static IR drop on that run's activity and the two throughput goals from its figures, because the workload run fails on its pending row and a failing run gives neither; the workload run stays in the bench as it was, every check included. What the ECO's first round mended came to be made in the stages that make it: the stitch keeps a synchroniser's first stage off the end of a tree's part of a chain, the `scan_clk` delay cells follow the built trees, leaves are split at SRAMs, and the skew schedule's fit holds the estimated typical clock-pin slew at the clock-tree stage as well as in the ECO, whose rules stay as safety nets that count what they change (runs/trial_stage_rules_42e1cc5.rst). The clock-tree check came to judge the nominal latency against its budget, the integration notes and the skew schedule's tables came to be generated from the views, and DR-06's timed gate-level run came to be made (`make timed-resets`). No RTL changed. After release 1.3's run the clock-tree stage came to split a group's drive buffers at SRAMs as it splits its leaves, and to place the last trunk buffer where the longest wire to the top level is shortest (runs/trial_split_drive_47dbcc2.rst, runs/route_4cf58f6.rst), and the RTL came to carry the changes listed above, with the testbench's resolution run (`+test=resolution +seed=12`), whose cases each failed on the RTL before its change.

## RTL freeze

The RTL was frozen at the content of `rtl/` in commit 4bca67b. At 52% starting utilisation its netlist gives a die whose bounding rectangle is 2926.08 um wide and 2097.90 um high (6.139 mm2), less a notch of 1013.28 x 827.82 um at the north-east corner; the core lies 15 um inside it. Changes since, each with its reason, are listed in `runs/rtl_changes_after_freeze.rst`.

## Targets

Measured figures name the run that made them (runs/). Sign-off figures are at extracted parasitics with sign-off's capacitance scaling.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, both modes, every corner | 0 ns | +0.056 ns slow after the two-round ECO (-0.434 ns on route-76ab31d, in the allocator's p1 stage; +0.219 ns on route-29f1d45, release 1.2) | route-da959d3 |
| hold, both modes, every corner | 0 ns | +0.011 ns fast, both modes (+0.050 ns on route-29f1d45, release 1.2) | route-da959d3 |
| slew, capacitance and fanout limits | Liberty | met at every corner | route-da959d3 |
| clock-pin slew at typical | 150 ps | 127.6 ps (177.1 ps on route-76ab31d at eight slot-table registers spread over 370 x 330 um behind one ECO buffer; 115.6 ps on route-29f1d45) | route-da959d3 |
| `clk_core` insertion delay, every sink | 2.7 ns | 2.512 ns slow (nominal 2.106 against a budget of 2.10), 1.166 ns fast (2.520 ns slow on route-29f1d45) | route-da959d3 |
| `clk_core` skew outside scheduled groups | 0.6 ns | 0.590 ns slow, 0.353 ns fast (0.548 ns slow on route-29f1d45) | route-da959d3 |
| scheduled groups within 150 ps of plan (+0.30 slow, +0.15 fast) | 150 ps | ring +0.204 to +0.406, store +0.257 to +0.377 slow; ring +0.070 to +0.255, store +0.127 to +0.179 fast | route-da959d3 |
| hold buffers | under 8% of standard-cell area | 1.14%, 1,549 buffers (0.82% on route-29f1d45) | route-da959d3 |
| starting utilisation of the fixed L core | 52% at the freeze | 52.0% (RTL b09dc9f), 52.3% (current RTL) | route-7e7244e, route-1ca4545 |
| static IR drop per rail | 2.5% | 0.088% (1.05 mV) at 74.5 mW on the sustained run's activity (0.10% at 70.5 mW on route-29f1d45) | route-da959d3 |
| grant-and-mark loop setup at placement | 1.0 ns | 2.154 ns (1.516 ns at 488982f; -0.805 ns at 7aee787, whose adjacent-sector compares took the grant's load) | CI at b17ac51, 488982f, 7aee787 |
| syndrome trial loop setup at placement | 1.0 ns | 6.611 ns | CI at b17ac51 |
| assigner round (`FIGURE round_cycles`) | 60 cycles | 36 cycles, recorded by `signoff` from the sustained run | route-da959d3 |
| corrector retirement (`FIGURE retire_cycles`) | 64 cycles | 54 cycles, recorded from the sustained run with the corrector's zero step (56 printed by the workload run; 52 before the zero step) | route-da959d3 |
| placed cells | about 31,000 in the requirements' estimate; about 103,000 planned at six slots a sector, the least the requirements allow, since the first synthesis showed the estimate three times too small (runs/size_and_slots.rst); locked at 206,000 | 104,011 (RTL b09dc9f) and 103,631 (RTL 1ca4545) at global placement; 117,188 in `signoff`'s count of the final layout of da959d3 | route-7e7244e, route-1ca4545, route-da959d3 |
| router violations, antennas, LVS | clean | router 0, antennas and LVS clean after the ECO | route-da959d3 |
| DRC | clean | clean with the kit's main rules (the extra rule set is left out, as a run of this size does) | route-da959d3 |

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
| `make eco` | the timing ECO on the routed database (`flow/scripts/eco.tcl`) in two rounds, the second on the first's extracted routes and only where they miss a limit, written as the variant `base_eco` and streamed |
| `make views` | hand-off views of the judged variant in `build/views`: GDS, abstract LEF of the L with the notch free, Liberty models and SPEF for the slow and fast corners, the netlist, and a standalone SDC for each mode and corner (doc/integration.rst) |
| `make check-views` | reads the LEF, Liberty and SDC around one instance of the block and checks the outline, the pins against the RTL's ports and that every port is constrained |
| `make power-sources` | rewrites the IR-drop feed points (`signoff/homam_sqr.power.toml`) from the floorplan |
| `make signoff` | everything above from a clean checkout, then the whole `signoff run` and the own checks; it fails unless every one passes. It writes the generated document tables under `build/doc` and leaves the checkout as it was |
| `make doc-tables` | copies the tables that the last `make signoff` wrote (the measured skew schedule and the integration figures) into `doc/` |
| `make timed-resets` | DR-06's timed gate-level run: the final netlist with the slow corner's SDF in Icarus Verilog, both resets asserted at eight phases (about 17 minutes, outside `make signoff`) |

The own checks that `make signoff` runs cover what `signoff` does not: the scan-shift flush (`scripts/scan_flush.sh`, every chain traced on the database and shifted in Verilator), the four-state simulation, the clock tree's insertion delay, skew and scheduled groups at each corner (`scripts/check_clock_tree.tcl`), the hold-buffer share (`scripts/hold_share.tcl`), the timing of reset assertion through the registers' clear arcs into the other domain (`scripts/reset_arcs.tcl`, design review DR-06), the floorplan and scan targets (`scripts/check_floorplan.tcl`), the feed points against the floorplan, the view check, the power by group and the clock network's parts (`scripts/power_breakdown.py`, from `signoff`'s power report), and the generated tables of the skew schedule (`scripts/skew_table.tcl`, doc/skew_schedule.rst) and the integration notes (`scripts/integration_table.tcl`, doc/integration.rst). `SIGNED_VARIANT=base` judges the routed database without the ECO.

`.ci/run` calls `make ci`, which took 22 minutes with eight threads from an empty build folder (commit 94731de), and 24 to 37 minutes with three (commits 38b34bf, ff746c1, a6012d0, 34ceccf, 8f2c223, d88279b, bc63690 and 695334c, the last five with an empty HOME in 30, 27, 32, 24 and 31 minutes, the last beside a `make signoff` with eleven threads), and with an empty HOME at f50857c and 32c7bfa in 39 and 45 minutes with three threads beside the release 1.3 run with ten, at 3c60d07 in 28 minutes with six threads beside a layout run with eight, and at a23cf6b, 488982f and b17ac51 with an empty HOME in 18, 15 and 23 minutes with three threads beside a layout run with twelve (the last also beside scratch sign-off checks with two). The design has one level, so no flat timing across levels is needed.

## Open items

Each item that `signoff` judges stands in `signoff/pending` with its figure. The clock tree stands there under an own key again, for route-f50857c's skew and nominal latency before its ECO. The reset assertion, which passes at both corners on route-003af38, and the electrical limits, met at every corner on route-543d7fe, have left the list, and so have power, IR drop and the two throughput goals, which `signoff` reads on the sustained run since release 1.3.

- The testbench's workload run fails. With the noise floor held while slots are open, the RTL grants 54 of 64 (29 of them squitters of the traffic), opens 20 of 24 slots and gives three records that no case expects (six before the empty-bit count); the losses come from the correlator's screening tests under six-deep overlap (runs/workload_floor.rst). A second attempt, an explained test on the sum of the pulse chips with an edge condition, granted 58 (34 squitters) in RTL simulation and still failed at seeds 1 to 3 (runs/workload_attempt2.rst). Screening on residual chip energies was reviewed and not adopted for its serious findings (design review DR-24 to DR-28). A fourth attempt, late detection on residual chips for a candidate that would be the weakest slot of its sector, was reviewed (DR-34 to DR-48) and judged in RTL simulation: it granted 47 (27 squitters) at seed 1, failed at seeds 2 and 3, took no more squitters of the traffic over the spacing study than the present screening (280 against 283) and made the `registers` case fail, so it was not adopted (runs/workload_attempt4.rst). Its residuals are only as good as the slots they subtract, and under six-deep overlap those carry tracked amplitudes up to 29% high, detections of no message and wrong bits. Coverage, mutants and the workload run at gate level cannot be judged while it fails.
- The testbench's resolution run fails in cases 3a, 3c, 3d and 3j (15 checks), which stand in `signoff/pending`. Its cases 1a to 1h (copies in adjacent sectors: grant orders, ties, the bypasses of the allocator's pipeline, the copy of a rejected detection), 2 (a lag push in the S0 cycle of a visit), 3b (a candidate six samples early, of one message's data and another's preamble, which made the second message leave twice at `DUP_WINDOW` 4 and be lost at 8, until a much stronger detection up to one bit after a young slot took that slot over), 3e (slots of no message with `DELIVER_FAILED` set), 3f (a weak message under a stronger one whose tracked amplitude is 10% high), 3g (a slot of no message behind another), 3h (a weak message every pulse of which under a stronger one shares that message's chip) and 3i (a slot of no message under another one's pulses, whose all-zero word is taken for no message) pass, and each of the mended cases failed on the RTL before its change. A candidate one bit early, of two lone pulses and a squitter's preamble, opens a slot that decodes the squitter shifted by one bit, marked CRC correct, and the squitter is lost (3a). Four squitters of 3c's traffic are lost (sets 22618, 23129, 23417 and 23997), though the all-zero record of its slot of no message is gone. Three squitters of 3d are lost, the first on a stronger slot's grid as the correlator's Limits describe, and its last message now leaves at its own start. A 56-bit squitter alone in the air opens its slot behind a detection of no message, made of two earlier messages' data pulses, whose tracked amplitude stays almost twice the squitter's pulse, and the squitter leaves shifted right by one bit, marked CRC correct, while three messages of the traffic two to three deep before it are lost (3j). Peak selection over one bit and over six starts was tried on these inputs and not adopted: it mends 3b, leaves 3a, where the false start and the message's own start tie in amplitude, mends 3d only by losing another detection, and loses a weaker squitter 7 to 12 samples behind a stronger one, which is delivered today (runs/peak_window_trial.rst). Like the workload run, these cases need screening that knows the open slots' bits. An explained test that counts only the slots on the candidate's grid was also run on the resolution and workload runs (RTL simulation of a scratch copy of commit 7aee787): it mends 3d's timestamp but loses 3c's traffic, cases 1c and 2, and grants 139 detections in the workload run's six-deep traffic, so it was not adopted.
- The empty-bit count (Decoder, Empty bits) counts raw energy only, so a slot of no message on energy that other slots explain is not marked and, with `DELIVER_FAILED` set, leaves a failed record: the workload run gives five failed records that no case expects, against three with the residual test (sets 7016 and 13731 are new). Such a slot still passes the CRC where its bits form a codeword other than the all-zero word, as a message decoded a bit late does (3a). A weak message under a stronger one on its grid, whose bits 1 or 2 put a pulse in the chip where the stronger one's last preamble pulses come out about one weak pulse above its tracked amplitude, needs flips to pass; the resolution run's 3h avoids those bits, so this is not tested.
- The nominal `clk_core` latency is judged by the clock-tree check against its budget line of 2.10 ns at the slow corner since commit 42e1cc5; it read 2.116 ns on route-29f1d45, over that line. On that layout the stages of a clock path take, at the slow corner, 0.20 ns in the root multiplexer, 0.21 ns in each of the two trunk buffers, 0.29, 0.27, 0.21 and 0.15 ns in the four levels above the gates, 0.23 ns in a clock gate (0.18 ns in a stand-in), 0.19 ns in a drive buffer and 0.15 ns in a leaf (a scratch reading of every 37th sink). The trunk and the two top levels are where a shorter tree would start. Moving the last trunk buffer to shorten the longest wire to the top level took the placement estimate from 2.309 to 2.226 ns (runs/trial_split_drive_47dbcc2.rst); routed, before the ECO, route-4cf58f6 read 2.114 ns, and after the ECO route-76ab31d read 2.123 ns and route-da959d3 2.106 ns, with the skew outside the groups at 0.590 ns on the latter. On route-8faa5d0 it read 2.207 ns, with the skew at 0.665 ns and the latest sink at 2.710 ns. The levels above the gates now lie on the shortest paths from their drivers, and each gate copy sits beside its drive buffer: on the placement of 7b39524 that takes the clock-tree stage from 2.301 to 2.076 ns nominal and from 0.535 to 0.460 ns of skew at placement estimate (runs/trial_level_paths_7b39524.rst). No routed layout carries it yet.
- On route-f50857c's routed database before the ECO the clock-tree check read the skew outside the groups at 0.632 ns (limit 0.6), from a leaf split off above the store SRAM but driven from below it. The tree stage now splits drive buffers at SRAMs too, and on route-4cf58f6's routed database before the ECO the check read 0.450 ns, with the nominal latency at 2.114 ns against its budget of 2.10 (runs/route_4cf58f6.rst). That layout carries earlier versions of the RTL changes, so the release run must show it again.
- The ECO still sizes the six leaves at SRAM clock pins to `sg13g2_buf_16`, because the clock-tree stage builds every leaf as an `sg13g2_buf_8`. Its other first-round rules changed nothing on route-f50857c and stay as safety nets.
- The grid feeds rail ends at the core edges, the notch and the macros from one side, for up to 60 um; the flow's own IR report reads 4 to 5% on its default activity, mostly from that activity, the database's ten-times Metal1 resistance and false links in the solver's VSS model (runs/ir_drop_29f1d45.rst). The grid was left as it is.
- The testbench's twelve runs took 41 s together in `signoff run --only design,bench` at commit 76ab31d and 57 s with cases 3f and 3g (commit 71e750f), both with two threads beside a layout run, about 21 s of it in the resolution run (7.76 ms of sample time). Cases 3h and 3i took the resolution run to 8.72 ms, about 3.3 s more at equal load, and case 3j to 9.24 ms of its 10 ms watchdog. The release run's lag chain and amplitude-choice phase (commit 72da8f1) took it from 698 to 1,061 us of sample time and about 2.3 s more. `signoff` asks 40 s of a bench whose runs gates and mutants repeat. The resolution run's cases sit close to the least that its three epochs with fixed sets allow; the other runs draw their traffic and noise from `$urandom` on every sample, and whether a shorter wait there would change the later draws, and with them what the run tests, has not been checked.
- DR-06's timed gate-level run (`make timed-resets`) applies the slow corner's delays in Icarus Verilog, which evaluates no setup, hold, recovery or removal check, and runs at the slow corner only; the assertion margins rest on `scripts/reset_arcs.tcl`.
- The size is about three times the requirements' 31,000 placed cells even at six slots a sector, the least the requirements accept (runs/size_and_slots.rst).

Closed since release 1.2:

- Setup at the slow corner (the allocator's p1 stage, -0.434 ns on route-76ab31d) and the typical clock-pin slew (177.1 ps there) pass on route-da959d3 (+0.056 ns, 127.6 ps), not yet in a release.
- In RTL simulation, not yet in a release: every group of copies in adjacent sectors keeps one carrier, its strongest detection, whatever the grant order and on ties of amplitude (resolution run, cases 1a to 1h); every lag that a bit-assigner visit uses is read in one cycle (case 2); a slot of no message on silence gives no record, marked correct or not (3c's all-zero record, 3e); a weak message whose pulses all share a stronger one's chips keeps its record (3h), and the all-zero word is never delivered (3i) (runs/rtl_changes_after_freeze.rst, design review DR-49 to DR-54).

- Power and static IR drop are judged by `signoff` on the sustained run's activity: 70.5 mW and 0.10% on route-29f1d45's layout, with 77.6% of the power in the clock network and half of that at the flops' clock pins (`scripts/power_breakdown.py`). The two throughput goals are recorded from the same run (36 and 52 cycles).
- What the ECO mended is made in the stages that cause it. On route-f50857c the ECO's first round moved no synchroniser stage, needed no hold buffer for shift mode (hold +0.008 ns at the fast corner before repair, against -0.135 ns and 53 buffers on route-29f1d45), and found no clock pin over the estimated typical slew limit.
- The integration notes and the skew schedule's tables are generated from the views, the late arrival that the limits are judged on first, and DR-06's timed gate-level run is made (`make timed-resets`).

Closed in release 1.2:

- The `clk_core` insertion delay and skew, which missed at the slow corner on every run of the tree builder's tree (3.184 ns and 0.663 ns on route-8f2c223), pass with the own tree (2.520 ns and 0.548 ns on route-29f1d45) and have left the pending list.
- What the own tree brought to sign-off on route-7c60ea1, in the ECO: the crossing (a synchroniser's first stage feeding a lockup latch), shift-mode hold from `m_axis_tready` (-0.137 ns fast) and clock-pin slew at typical (155.1 ps, then 168.8 ps on route-a213129 behind a scheduled `sg13g2_buf_1`, and, read in a scratch session at the typical corner, 150.3 ps at one of two registers across the store SRAM from their leaf). All pass on route-29f1d45 (runs/route_a213129.rst, runs/route_29f1d45.rst).

Closed in release 1.1, each at its cause:

- Capacitance and slew. The ECO's repair read the nets that it made or changed from Steiner estimates: ten pins stayed over the 300 fF capacitance limit on route-cd0d1f3 (worst 333.6 fF), and on route-003af38 a buffer that the ECO inserted for fanout drove 251 fF over about 900 um, so setup missed by 0.051 ns. Design-rule repair also re-estimates short nets into SRAM pins, which left two data inputs behind hold delay cells and the BIST pins on one shared tie cell over their slew limits there. The ECO now sizes drivers within 10% of their limit on the extracted wires, sizes each buffer it adds for its estimated load, buffers or splits the drivers of macro pins over their slew limit, and runs a second round on its own extracted routes. On route-543d7fe every slew, capacitance and fanout limit is met and setup passes by 0.076 ns (runs/route_543d7fe.rst).
- Reset assertion through the registers' clear arcs. It missed at the slow corner on route-cd0d1f3 by -3.006 ns from the control reset into a correlator threshold register and by -1.785 ns from the core reset into the read-data register (runs/reset_assertion_1ca4545.rst). The read-write registers and clear strobes now take the control reset synchronously (runs/rtl_changes_after_freeze.rst), and the core reset's paths into the read data are timed over three `clk_ctl` periods, which a SymbiYosys proof (`make formal`) shows the register to have. The check passes at both corners on route-003af38 and route-543d7fe (+2.262 ns from the core reset, +5.466 ns from the control reset, slow). DR-06's timed gate-level run cannot be made with the installed simulators.
- Partial parasitics of `net54876` on route-003af38. OpenROAD's extraction, which sign-off uses, first orders each net's routed shapes into a tree; on that net the ordering ended the branch to three of its eight loads at (1301.28, 1725.36) um, a point where five shapes of the other branch meet, without joining the two, though the layout connects them and LVS passes. The ECO now routes again every net that its own extraction leaves in parts; on route-543d7fe every loaded net is extracted whole.
