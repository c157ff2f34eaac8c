# Shispare-LA

Shispare-LA is one slice of a link protocol analyzer for x4 GPU scale-up links. It watches both directions of one
link, rebuilds flits from four 32-bit lanes, checks their CRC, follows sequence numbers, acks and replays against a
shadow copy of every stored flit, reassembles packets across flit boundaries with a checkpoint per flit, checks
credits on eight virtual channels and writes 64-bit trace records of selected packets and protocol errors to two
trace ports. Its core runs at 1.125 GHz (mode A) or 750 MHz (mode B) from a glitch-free mux of two PLL clocks.
It is implemented on ASAP7 as one flat block, shispare_la, with 12 SRAM macros.

![Routed layout of runs 12 and 13: shadow banks along the south edge, checkpoint memories on the north edge, trace FIFO memories in the east below the keep-out](runs/12_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the plan review with every later finding is in
[doc/design_review.rst](doc/design_review.rst).

## Status

`make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit 59e924e with an empty build folder (run 13) built
everything to GDS and views, ran the whole sign-off in all three modes and every own check: **SIGNOFF PASS**, 28
checks passed, setup +3.2 ps and hold +4.9 ps worst over all modes and corners, 104.2 mW at TT. Two targets of the
specification that the sign-off command does not measure are still missed, so the block is not handed off as
closed; each stands in signoff/pending with its figure:

- core_clk insertion delay and skew from the own clock report, which reads placement estimates for the wires:
  349.0 to 444.8 ps and 95.8 ps at SS (limits 350 and 80 ps), 84.8 ps of skew at TT; trace_clk meets both. With
  the extracted parasitics, read once outside the report, core_clk stands at 364.5 to 447.3 ps (82.8 ps of skew)
  at SS; that the report does not read the extraction is a known weakness. runs/13_eighth_signoff.rst (section 4) shows where the
  delay goes and why the tree step needs rebuilding, not retuning.
- the core_clk high phase at the rate mux output on the final netlist: 443.67 ps at SS and 442.81 ps at FF
  (limit 444.4 ps), with no data error and the low phase met (finding 13).

Mutant 110 survives the bench (sign-off's mutant group passes with it as a listed survivor); signoff/pending gives
the reason. The DRC group of the sign-off command runs its deck on a sample of 101 of the die's 504 windows.

The RTL is frozen at commit b9c5c8f, with two later changes listed in the specification (17.1.1): 37382c9 and
09f48b4 (the rate mux cells). The outline is fixed from the frozen netlist at 54% utilization of the core less the
keep-out: die 271.30 x 171.18 um (46,441 um2), core 266.98 x 166.86 um, with the keep-out at the north-east corner.
Figures in the table below come from run 13 unless another run is named. runs/runs.rst lists every run, and
runs/13_eighth_signoff.rst has the tool's lines of run 13; run 13's layout is byte for byte that of run 12's picture
above.

## Targets and results

The targets of the specification are listed below against the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 core cycles a flit per direction | 8.0 (bench_cycles_per_flit) | 08 |
| Setup, every mode at SS with 5% OCV | slack >= 0 at 888.9 ps | +3.2 ps | 13 |
| Hold, mode_a and mode_b at SS and FF | slack >= 0 | met, +4.9 ps worst over all modes | 13 |
| Hold, scan_shift | slack >= 0 | met, output hold too | 13 |
| core_clk insertion delay at SS | <= 350 ps | 349.0 to 444.8 ps (mode_a, estimated wires; mode_b 351.1 to 444.4 ps) | 13 |
| core_clk skew at SS | <= 80 ps | 95.8 ps (mode_a, estimated wires; TT 84.8 ps) | 13 |
| trace_clk insertion and skew at SS | <= 350 ps, <= 80 ps | 162.0 to 175.9 ps, 13.9 ps | 13 |
| Clock pin slew at TT | <= 60 ps | met on every clock pin | 13 |
| SLVT share | <= 28% of cells | 3.0% of 66,082 | 13 |
| Utilization at the floorplan | 54% of the core less the keep-out | 53.9% | 13 |
| Static IR drop | <= 2% per rail | VSS 1.80%, VDD 1.25% | 13 |
| Routing | M1 to M7, no violation | no violation, no overflow | 13 |
| DRC and LVS | no marker beyond a stock block's | pass, pass (DRC on 101 of 504 windows) | 13 |
| Cells | about 48,000 placed (ceiling 96,000) | 50,020 at synthesis | 08 |
| Mode switch A to B to A, 1,000 flits each way | no data error, no phase under 444.4 ps | RTL: pass; final netlist: no data error, high phase 443.67 ps at SS and 442.81 ps at FF (low phase 445.23 and 446.09 ps) | 13 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | 13 |
| Coverage | 90% of lines and branches | 720 of 720 lines, 247 of 247 branches | 13 |
| Power at the workload | recorded | 104.2 mW (typical, SRAM power from Liberty and the per-macro figures) | 13 |

The SRAM macros have typical-only timing views, so every figure on a path that touches them is an estimate. So is the
power and IR drop, since the macro power is what the specification states per macro.

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which judges every check listed in
signoff/shispare_la.toml), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. `rumur` (a Debian package) is needed
for `make model` only. `build/` may be a link to a scratch folder; every result is rebuilt from the committed files.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: sign-off's lock, design, bench and mutants checks, the flow through placement with its constraint checks in every mode, `signoff run --early` on the placed database, and the floorplan check with its fault target |
| `make bench` | The nine testbench runs on the RTL with Verilator |
| `make model` | The two Murphi models (outside CI) |
| `make place` | Synthesis, scan replacement, floorplan, placement |
| `make final` | Clock tree, repair, routing, fill, net renaming, the threshold-swap ECO rounds (VT_ECO_MODES, default mode_a then scan_shift), final database, parasitics and GDS |
| `make final ECO_MODES="mode_a"` | The same with a routing ECO round per listed mode before the threshold rounds (default: none) |
| `make views` | Hand-off views under build/views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make scan-sim`, `make clock-report`, `make layout-report`, `make mode-switch`, `make four-state`, `make check-bumps` | The project's own checks, each with a `-fault` target that shows it failing on a broken input |
| `make mode-switch-credit` | The mode-switch bench with 30% credit pressure on RTL |
| `make mode-switch-netlist` | The mode-switch bench on the final netlist with SS and FF delays (about an hour a corner) |

CI runs `bash .ci/run`, which checks for the tools, links build/ to an empty scratch folder and runs `make ci`.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top level shispare_la |
| tb/ | Top-level testbench and reference model, mode-switch and four-state benches, macro and cell simulation models |
| model/ | Murphi models of the replay protocol and the extractor pipeline |
| constraints/ | SDC for mode_a, mode_b and scan_shift |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by make |
| scripts/ | The project's own checks (floorplan, clocks, layout, scan shift, SDF) |
| signoff/ | Sign-off configuration; the limits file is the specification's and is kept unchanged |
| runs/ | Run table and records |
| doc/ | Specification, interface and design review |
