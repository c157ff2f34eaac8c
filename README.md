# Shispare-LA

Shispare-LA is one slice of a link protocol analyzer for x4 GPU scale-up links. It watches both directions of one
link, rebuilds flits from four 32-bit lanes, checks their CRC, follows sequence numbers, acks and replays against a
shadow copy of every stored flit, reassembles packets across flit boundaries with a checkpoint per flit, checks
credits on eight virtual channels and writes 64-bit trace records of selected packets and protocol errors to two
trace ports. Its core runs at 1.125 GHz (mode A) or 750 MHz (mode B) from a glitch-free mux of two PLL clocks.
It is implemented on ASAP7 as one flat block, shispare_la, with 12 SRAM macros.

![Routed layout of run 09: shadow banks along the south edge, checkpoint memories on the north edge, trace FIFO memories in the east below the keep-out](runs/09_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the plan review with every later finding is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The current flow (commit cf49888) gave run 09, whose sign-off run ended
SIGNOFF OPEN: 26 checks passed, among them routing, drc, lvs, equiv, rtl, gatesim, power, coverage, mutants,
crossings, slack, electrical and sdc, and ir and clocks failed only on items listed as pending. Setup, hold and the
slew limit are met in every mode and corner (setup +30.2 ps worst, mode_a at SS; hold +4.5 ps). Open, each in
signoff/pending with its figure: static IR drop at the end of the core_clk trunk (2.20% VDD, 2.13% VSS, limit 2%),
clock pin slew at TT on 6 pins (68.4 ps, limit 60 ps), the core_clk insertion delay and skew from the own clock
report (358.6 to 471.3 ps and 110 ps at SS, limits 350 and 80 ps), and the core_clk low phase on the final netlist
of run 08 (437.84 ps at SS, 444.23 ps at FF, limit 444.4 ps). runs/09_fifth_signoff.rst has the tool's lines and
the causes.

Run 08 built everything with one command, `make signoff SIGNOFF_FLAGS=--record`, in a fresh clone of commit
ccc0b42 with an empty build folder: the flow to GDS and views, the whole sign-off run and every own check
(runs/08_fourth_signoff.rst). There the IR drop passed and the trace data ports missed output setup by 111.9 ps,
which run 09's flow change answers. Run 09 reused run 08's synthesis and placement, whose inputs had not changed,
and `make signoff` has not yet been run end to end at commit cf49888. ECO rounds on the routed database are off:
none has yet routed clean (run 07, section 5).

The RTL is frozen at commit b9c5c8f, with one later change listed in the specification (17.1.1). The outline is
fixed from that netlist at 54% utilization of the core less the keep-out: die 271.30 x 171.18 um (46,441 um2),
core 266.98 x 166.86 um, with the keep-out at the north-east corner. Figures in the table below come from run 09
unless another run is named.

## Targets and results

The targets of the specification are listed below against the measured results.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 core cycles a flit per direction | 8.0 (bench_cycles_per_flit) | 08 |
| Setup, every mode at SS with 5% OCV | slack >= 0 at 888.9 ps | +30.2 ps (mode_a, SS); trace data output setup +259.2 ps | 09 |
| Hold, mode_a and mode_b at SS and FF | slack >= 0 | met, +4.5 ps worst | 09 |
| Hold, scan_shift | slack >= 0 | met, output hold too | 09 |
| core_clk insertion delay at SS | <= 350 ps | 358.6 to 471.3 ps (estimated wires) | 09 |
| core_clk skew at SS | <= 80 ps | 110.0 ps (estimated wires) | 09 |
| trace_clk insertion and skew at SS | <= 350 ps, <= 80 ps | 161.5 to 174.3 ps, 12.8 ps | 09 |
| Clock pin slew at TT | <= 60 ps | 68.4 ps on 6 of 15,741 pins | 09 |
| SLVT share | <= 28% of cells | 3.0% of 66,523 | 08 |
| Utilization at the floorplan | 54% of the core less the keep-out | 53.9% | 08 |
| Static IR drop | <= 2% per rail | VDD 2.20%, VSS 2.13% (run 08: within 2%) | 09 |
| Routing | M1 to M7, no violation | no violation, no overflow | 09 |
| DRC and LVS | no marker beyond a stock block's | pass, pass | 09 |
| Cells | about 48,000 placed (ceiling 96,000) | 50,020 at synthesis | 08 |
| Mode switch A to B to A, 1,000 flits each way | no data error, no phase under 444.4 ps | RTL: pass; final netlist: no data error, low phase 437.84 ps at SS and 444.23 ps at FF | 08 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | 08 |
| Coverage | 90% of lines and branches | 720 of 720 lines, 247 of 247 branches | 08 |
| Power at the workload | recorded | 104.37 mW (typical, SRAM power from Liberty and the per-macro figures) | 09 |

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
| `make final ECO_MODES="scan_shift mode_a"` | The same with an ECO round per listed mode on the routed database (default: none) |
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
