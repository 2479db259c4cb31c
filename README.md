# Homam-SQR

Homam-SQR is the overlapping-squitter resolver of a four-sector 1090 MHz ground receiver. Four 16-bit magnitude streams at 10 MSPS come in, a preamble correlator in each sector opens message slots, one bit-assigner engine decodes every slot chip by chip and splits the energy of overlapping squitters between them, and a corrector checks the Mode S CRC-24, repairs up to five low-confidence bits and sends each message as a timestamped eight-word record on AXI4-Stream. Control and status registers sit on AXI4-Lite. The block is one flat level, `homam_sqr`, in IHP SG13G2 at 120 MHz, with six SRAM macros, taken through OpenROAD-flow-scripts with the project's own Tcl hooks.

![placed layout](runs/place_c1be5d8.png)

**Status: not signed off.** The RTL, testbench, constraints and the flow through placement exist at full size. A trial clock tree and global route were made on an earlier netlist; detailed routing to the end, GDS and a whole sign-off run have not been made yet. The design is signed off only when `signoff run signoff/homam_sqr.toml` ends in SIGNOFF PASS; the open items below stand in `signoff/pending`.

## RTL freeze

The RTL is frozen at the content of `rtl/` in commit 4bca67b, unchanged since. At 52% starting utilisation its netlist gives a die whose bounding rectangle is 2926.08 um wide and 2097.90 um high (6.139 mm2), less a notch of 1013.28 x 827.82 um at the north-east corner; the core lies 15 um inside it. A later change to the RTL needs a reason from a report, a review or a failing test, recorded in `runs/`.

## Targets

Measured figures name the run that made them (runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core` setup at placement, slow corner, with scan flops, OCV and uncertainty | -0.42 ns (5% of the period) | -0.75 ns | place-c1be5d8 |
| grant-and-mark loop setup at placement | 1.0 ns | 1.71 ns | place-c1be5d8 |
| syndrome trial loop setup at placement | 1.0 ns | 6.55 ns | place-c1be5d8 |
| setup at sign-off, both modes, slow corner | 0 ns | not routed; -0.38 ns at global route, one corner a session | trial-d9b30bc |
| hold at sign-off, slow and fast corners | 0 ns | not routed; -0.52 / -0.31 ns at global route | trial-d9b30bc |
| `clk_core` insertion delay, every sink | 2.7 ns | 3.03 ns slow, after the tree | trial-d9b30bc |
| `clk_core` skew outside scheduled groups | 0.6 ns | 0.95 ns slow, 0.79 ns fast | trial-d9b30bc |
| scheduled groups within 150 ps of plan | 150 ps | not realised; the read paths keep +0.69 ns without offsets | trial-d9b30bc |
| hold buffers | under 8% of standard-cell area | 1.92% at global route | trial-d9b30bc |
| starting utilisation of the L core | 52% | 52.0% | place-c1be5d8 |
| static IR drop per rail | 2.5% | not run | |
| assigner round (`FIGURE round_cycles`) | 60 cycles | 36 cycles (printed; not recorded while the workload run fails) | bench at 4bca67b, workload run |
| corrector retirement (`FIGURE retire_cycles`) | 64 cycles | 54 cycles (printed; not recorded) | bench at 4bca67b, workload run |
| placed cells | about 31,000 | 101,880 | place-c1be5d8 |
| DRC and LVS | clean | not run | |

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `homam_sqr.sv` is the top |
| `tb/` | self-checking testbench, reference model and the four-state testbench |
| `doc/` | specification (`specification.rst` and `units/`), interface, integration notes, design review |
| `flow/` | ORFS configuration, constraints by mode, and the floorplan, grid, scan, placement and clock-tree hooks |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |

## Use

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` is a scratch folder; every result is rebuilt from committed files.

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run signoff/homam_sqr.toml --only lock,design,bench`, the flow through global placement with its checks (constraints, floorplan and scan targets, loop slack), `signoff run --early` on the placed database, and the four-state simulation |
| `make synth`, `floorplan`, `global-place`, `place` | flow stages; each reruns only when the content of its inputs changes |
| `make cts`, `route`, `final` | later stages, written but not yet run on the current netlist |

`.ci/run` calls `make ci`, which took 22 minutes with eight threads from an empty build folder (commit 94731de). The design has one level, so no flat timing across levels is needed.

## Open items

Each item that `signoff` judges stands in `signoff/pending` with its figure.

- The testbench's workload run fails on correlator misses: under six-deep overlap in every sector only 19 of 24 slots open, and two false detections beside slot bursts give records that no case expects. Its throughput figures are therefore printed but not recorded (round 36 cycles, retirement 54 cycles).
- The size is about three times the planned 31,000 placed cells even at six slots a sector, the least the requirements accept (runs/size_and_slots.rst).
- Setup at placement misses the bound of -0.42 ns by 0.33 ns, in a correlator stage and the store's write path, and the ring read-capture flops miss reset recovery after they are moved to their SRAM pins (runs/place_c1be5d8.rst).
- The clock tree misses its insertion and skew limits, and a hold difference between the flow's two-corner session and a one-corner session is not yet explained (runs/trial_route_d9b30bc.rst).
- Not yet run: detailed routing to the end, fill, GDS, extraction, the whole sign-off run, IR drop, DRC and LVS, the scan-shift simulation of the routed netlist, coverage and mutants (which wait for a passing testbench), and the hand-off views.
- The testbench's nine runs take about 47 s together on a loaded machine, over the 40 s that keeps gate-level simulation and mutants short.
