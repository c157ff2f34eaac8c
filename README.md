# Shispare-LA

Shispare-LA is one slice of a link protocol analyzer for x4 GPU scale-up links. It watches both directions of one
link, rebuilds flits from four 32-bit lanes, checks their CRC, follows sequence numbers, acks and replays against a
shadow copy of every stored flit, reassembles packets across flit boundaries with a checkpoint per flit, checks
credits on eight virtual channels and writes 64-bit trace records of selected packets and protocol errors to two
trace ports. Its core runs at 1.125 GHz (mode A) or 750 MHz (mode B) from a glitch-free mux of two PLL clocks.
It is implemented on ASAP7 as one flat block, shispare_la, with 12 SRAM macros.

![Routed layout of run 06: shadow banks along the south edge, checkpoint memories on the north edge, trace FIFO memories in the east below the keep-out](runs/06_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the plan review with every later finding is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The whole sign-off run on the routed database (run 05, commit a51af4a,
`signoff run` with `--record`) passed 22 checks, among them bench, coverage, mutants, gatesim on the synthesized and
the final netlist, equiv, structure, crossings, placement, macros, grid, routing, power, DRC and LVS. It failed rtl,
ir, slack (scan shift hold only), clocks (clock pin slew at TT), electrical (one unbuffered net) and constrained
(scan_out outside shift). The SDC has since given scan_out an output delay, and constrained then passed on the same
database. Each other miss stands in signoff/pending with its figure and cause, and run 05 in runs/ gives the
diagnosis and the next fix of each. An ECO round in scan_shift repaired the hold and slew misses in the database but
stopped in its incremental route on two pins without access, so no ECO database exists yet. The core_clk insertion
delay misses its 350 ps target. `make signoff` has not yet been run end to end from a clean checkout: the database of
run 04 was built stage by stage from the committed scripts, and the mode-switch testbench has not been run on the
final netlist with delays.

The RTL is frozen at commit b9c5c8f. The outline is fixed from that netlist at 54% utilization of the core less the
keep-out: die 271.30 x 171.18 um (46,441 um2), core 266.98 x 166.86 um, with the keep-out at the north-east corner.
Figures in the table below come from run 05 unless another run is named.

## Targets and results

The targets of the specification are listed below against the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 core cycles a flit per direction | 8.0 (bench_cycles_per_flit) | 05 |
| Setup, mode_a at SS with 5% OCV | slack >= 0 at 888.9 ps | +30.0 ps | 05 |
| Setup, mode_b and scan_shift at SS | slack >= 0 | met | 05 |
| Hold, mode_a and mode_b at SS and FF | slack >= 0 | met | 05 |
| Hold, scan_shift | slack >= 0 | -30.8 ps at FF (12 endpoints), trace data output hold -5.5 to -27.8 ps | 05 |
| Rate mux gating setup and hold, modes A and B, SS and FF | slack >= 0 | met (placement: worst hold +26.6 ps at FF) | 02, 05 |
| core_clk insertion delay at SS | <= 350 ps | 365 to 422 ps (extracted), 408 to 499 ps (estimated wires) | 04 |
| core_clk skew at SS | <= 80 ps | 56.7 ps (extracted), 90.7 ps (estimated wires) | 04 |
| trace_clk insertion and skew at SS | <= 350 ps, <= 80 ps | 179 to 202 ps, 23.6 ps | 04 |
| Clock pin slew at TT | <= 60 ps | 74.9 ps on 39 of 15,746 pins | 05 |
| SLVT share | <= 28% of cells | 0.2% | 04 |
| Utilization at the floorplan | 54% of the core less the keep-out | 54.0% (58.4% after routing) | 02, 04 |
| Static IR drop | <= 2% per rail | VDD 3.98%, VSS 2.71% | 05 |
| Routing | M1 to M7, no violation | 0 router violations, no overflow | 04, 05 |
| DRC and LVS | no marker beyond a stock block's | pass, pass | 05 |
| Cells | about 48,000 placed (ceiling 96,000) | 50,568 at synthesis, 64,961 after routing | 05, 04 |
| Mode switch A to B to A, 1,000 flits each way | no data error, no phase under 444.4 ps | pass on RTL, shortest phase 444.45 ps; netlist run not done | own |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | 05 |
| Coverage | 90% of lines and branches | 717 of 717 lines, 246 of 246 branches | 05 |
| Power at the workload | recorded | 102.6 mW (typical, SRAM power from Liberty only) | 05 |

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
| `make final` | Clock tree, repair, routing, fill, net renaming, the ECO rounds, final database, parasitics and GDS |
| `make final ECO_MODES="scan_shift mode_a"` | The same with an ECO round per listed mode on the routed database (default: scan_shift only; empty: none) |
| `make views` | Hand-off views under build/views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off run and the project's own checks |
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
