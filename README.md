# Homam-SQR

Homam-SQR is the overlapping-squitter resolver of a four-sector 1090 MHz ground receiver. Four 16-bit magnitude streams at 10 MSPS come in, a preamble correlator in each sector opens message slots, one bit-assigner engine decodes every slot chip by chip and splits the energy of overlapping squitters between them, and a corrector checks the Mode S CRC-24, repairs up to five low-confidence bits and sends each message as a timestamped eight-word record on AXI4-Stream. Control and status registers sit on AXI4-Lite. The block is one flat level, `homam_sqr`, in IHP SG13G2 at 120 MHz, with six SRAM macros, taken through OpenROAD-flow-scripts with the project's own Tcl hooks.

![routed layout](runs/route_2ab6585.png)

| Colour | Unit | Colour | Unit |
|---|---|---|---|
| red, orange, yellow, brown | correlators of sectors 0 to 3 | maroon | ring-buffer logic of each sector (packers, read capture) |
| green | slot table | blue | bit assigner |
| purple | slot allocator | magenta | corrector |
| cyan | store | teal | output FIFO |
| olive | control registers | lime | statistics counters |
| navy | sample crossing | grey | clock trees, hold and repair buffers, other cells |
| dark grey | SRAM macros | light grey | empty rows |

**Status: not signed off.** The corrected RTL (commit b09dc9f) was routed to a GDS without router violations (run route-2ab6585), after the store and ring-buffer channels were widened for global routing. Sign-off's timing, electrical, clock, constraint, crossing, structure and equivalence checks were run on that layout: setup misses by 0.173 ns on two endpoints, hold by 0.159 ns on ring SRAM write inputs, and shift-mode output hold by 0.244 ns, against -0.626, -0.042 and -1.06 ns on the first routed pass (run route-4bca67b). The bench, gatesim, coverage, mutants, power, IR, placement, grid, routing, antenna, macro, DRC and LVS checks last ran on the first pass and were not repeated on this layout, and `make signoff` was not run to its end. The workload run's failure still keeps coverage, mutants, power and IR drop from being judged. The design is signed off only when `make signoff` ends with SIGNOFF PASS and every own check passing; each open item stands in `signoff/pending`.

## RTL freeze

The RTL was frozen at the content of `rtl/` in commit 4bca67b. At 52% starting utilisation its netlist gives a die whose bounding rectangle is 2926.08 um wide and 2097.90 um high (6.139 mm2), less a notch of 1013.28 x 827.82 um at the north-east corner; the core lies 15 um inside it. Changes since, each with its reason, are listed in `runs/rtl_changes_after_freeze.rst`.

## Targets

Measured figures name the run that made them (runs/). Sign-off figures are at extracted parasitics with sign-off's capacitance scaling.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, both modes, slow corner | 0 ns | -0.173 ns (2 endpoints) | route-2ab6585 |
| hold, both modes, slow and fast corners | 0 ns | -0.159 ns slow, -0.064 ns fast on ring SRAM write inputs; shift output hold -0.244 ns on stream outputs | route-2ab6585 |
| `clk_core` insertion delay, every sink | 2.7 ns | 3.04 ns slow (nominal 2.67), 1.33 ns fast | route-2ab6585 |
| `clk_core` skew outside scheduled groups | 0.6 ns | 0.562 ns slow, 0.237 ns fast | route-2ab6585 |
| scheduled groups within 150 ps of plan (+0.30 slow, +0.15 fast) | 150 ps | ring +0.05 to +0.38, store +0.19 to +0.31 slow; ring +0.03 to +0.17, store +0.09 to +0.14 fast | route-2ab6585 |
| hold buffers | under 8% of standard-cell area | 1.40% | route-2ab6585 |
| starting utilisation of the L core | 52% | 52.0% | route-2ab6585 |
| static IR drop per rail | 2.5% | not judged: the power check needs a passing workload run; 0.13% with the backpressure run's activity instead, on a scratch configuration | route-4bca67b |
| grant-and-mark loop setup at placement | 1.0 ns | 1.71 ns | place-c1be5d8 |
| syndrome trial loop setup at placement | 1.0 ns | 6.55 ns | place-c1be5d8 |
| assigner round (`FIGURE round_cycles`) | 60 cycles | 36 cycles (printed; not recorded while the workload run fails) | bench at 4bca67b |
| corrector retirement (`FIGURE retire_cycles`) | 64 cycles | 54 cycles (printed; not recorded) | bench at 4bca67b |
| placed cells | about 31,000 in the requirements' estimate; about 103,000 planned at six slots a sector, the least the requirements allow, since the first synthesis showed the estimate three times too small (runs/size_and_slots.rst); locked at 206,000 | 104,011 at global placement | CI placement at eaa288f |
| router violations, antennas, LVS | clean | router 0 on both passes; antenna and LVS clean on the first pass, not run on the second | route-2ab6585, route-4bca67b |
| DRC | clean | not finished on the first pass, not run on the second | route-4bca67b |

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

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` is a scratch folder; every result is rebuilt from committed files.

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run signoff/homam_sqr.toml --only lock,design,bench,coverage`, the flow through global placement with its checks (constraints, floorplan and scan targets, loop slack), `signoff run --early` on the placed database, and the four-state simulation |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `final` | flow stages; each reruns only when the content of its inputs changes |
| `make eco` | a timing ECO round on the routed database (`flow/scripts/eco.tcl`), written as the variant `base_eco` and streamed |
| `make views` | hand-off views of the judged variant in `build/views`: GDS, abstract LEF, Liberty and SPEF for the slow and fast corners, netlist and both SDCs |
| `make power-sources` | rewrites the IR-drop feed points (`signoff/homam_sqr.power.toml`) from the floorplan |
| `make signoff` | everything above from a clean checkout, then the whole `signoff run` and the own checks; it fails unless every one passes |

The own checks that `make signoff` runs cover what `signoff` does not: the scan-shift flush (`scripts/scan_flush.sh`, every chain traced on the database and shifted in Verilator), the four-state simulation, the clock tree's insertion delay, skew and scheduled groups at each corner (`scripts/check_clock_tree.tcl`), the hold-buffer share (`scripts/hold_share.tcl`), the floorplan and scan targets (`scripts/check_floorplan.tcl`) and the feed points against the floorplan. `SIGNED_VARIANT=base` judges the routed database without the ECO.

`.ci/run` calls `make ci`, which took 22 minutes with eight threads from an empty build folder (commit 94731de). The design has one level, so no flat timing across levels is needed.

## Open items

Each item that `signoff` judges stands in `signoff/pending` with its figure; the clock-tree insertion delay stands there under an own key.

- The testbench's workload run fails: under six-deep overlap in every sector the correlator opens 19 of 24 slots and gives two records that no case expects, as its specification's Limits now describe. Coverage, mutants, power, IR drop and the throughput goals cannot be judged while it fails. Without it the benches cover 99.9% of lines and 99.7% of branches and catch 26 of 30 mutants over all modules and 18 of 20 in control logic.
- Run route-2ab6585 misses setup by 0.173 ns, hold by 0.159 ns on ring SRAM write inputs, shift-mode output hold by 0.244 ns, and the slew, capacitance and fanout limits; the ECO round that repairs these on the extracted layout was not run on it. The ECO now runs through repair, incremental global routing and detailed routing (to zero violations) on the first pass's database, stopped during its antenna round.
- The clock tree's insertion delay at the slow corner is 3.04 ns against 2.7 ns since the tree builder places a buffer every 200 um, and the ring capture group spreads beyond its 150 ps window. Gate-clone trees have root buffers with a fanout of up to 32.
- The stream outputs are still timed only on `clk_sys` in the flow, so hold repair does not see them in shift mode.
- The second pass's netlist held a net and a buffer of one name, which Yosys refuses; the netlist checks and timing were run on a copy with the four trunk nets renamed, and the trunk now names its nets apart.
- The size is about three times the planned 31,000 placed cells even at six slots a sector, the least the requirements accept (runs/size_and_slots.rst).
