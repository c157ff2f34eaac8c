# Shispare-LA

Shispare-LA is one slice of a link protocol analyzer for x4 GPU scale-up links. It watches both directions of one
link, rebuilds flits from four 32-bit lanes, checks their CRC, follows sequence numbers, acks and replays against a
shadow copy of every stored flit, reassembles packets across flit boundaries with a checkpoint per flit, checks
credits on eight virtual channels and writes 64-bit trace records of selected packets and protocol errors to two
trace ports. Its core runs at 1.125 GHz (mode A) or 750 MHz (mode B) from a glitch-free mux of two PLL clocks.
It is implemented on ASAP7 as one flat block, shispare_la, with 12 SRAM macros.

![Routed layout of run 25: shadow banks along the south edge, checkpoint memories on the north edge, trace FIFO memories in the east below the keep-out](runs/25_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the plan review with every later finding is in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration, with the pin orders, are in
[doc/integration.rst](doc/integration.rst).

## Release 1.5: run 25 (flow of c3e4f76)

The flow at commit c3e4f76, with the RTL of commit a11cd99, built run 25 ([runs/25_repair_reference.rst](runs/25_repair_reference.rst))
on run 24's synthesis, placement and tree-stage databases, which that commit leaves unchanged: `make final
timing-final`, then `make views` and `make picture-final`, 8 threads. The sign-off command (`signoff run
signoff/shispare_la.toml --record`) and the own checks ran at commit 945f02e on that build. The sign-off command ended
in **SIGNOFF OPEN** with 27 groups passed and one open, equiv, on its 'tool:' row alone: slack, clocks, power, IR
drop, routing, DRC and LVS all pass. Release 1.5 is run 25 with that verdict. It is not signed off, since only
SIGNOFF PASS is, and the tool row is its only open group, as on releases 1.3 and 1.4. The same command
at commit 2ffe605, which brings the records to run 25, ended the same way on the same build. Of the own checks, make
check-views and make mode-switch-netlist fail, as on run 24 and release 1.4, and every other one passes. CI passed at
2ffe605.

Run 25 mends hold at FF on the lane inputs, which run 24 missed by 1.0 ps. The port budgets count from the register
nearest the mean clock arrival at the moment the SDC is read, and the repair stages after the tree and at global
route read the SDC before their parasitic estimates, so they timed the lane inputs from another register than
sign-off does. Each of them now reads the SDC again once the estimates are in place (flow/repair_sdc.tcl). The lane
inputs then read +9.2 ps at FF in both functional modes, and the worst hold at FF is +4.3 ps inside the core. No ECO
round routes again: the hold round by same-width swaps, which failed in routing on run 24, and the routing round of
eco.tcl are outside the flow in eco/, and they run with the flow of commit c3e4f76 (eco/README.rst).

What run 25 closes, as the sign-off command and the own checks judge it:

- Setup in mode_a, mode_b and scan_shift at SS, TT and FF on one routed database, with 5% OCV: worst +49.4 ps
  (mode_a, SS). Hold in every mode at SS, TT and FF: worst +4.3 ps at FF and +23.5 ps at SS.
- Clock pin slew, capacitance and fanout, the port register skew, and every other item of the clocks group (27 of 27).
- core_clk insertion delay and skew at SS and FF in both modes, and trace_clk insertion and skew (make clock-report).
- Routing, DRC on the sampled windows, LVS, the power grid, IR drop, crossings (13 of 13), the benches, coverage and
  mutants.

What is open, each with its figure and cause in signoff/pending:

- The sign-off equivalence proof leaves the next states of the two CRC verdict registers undecided (19,056 of 19,058
  registers proved), as on runs 15 and 21 to 24. This is a 'tool:' row of signoff/pending, and make check-cones, which
  compares both cones of the final netlist with those after synthesis, stands in and passes.
- The core_clk phase at the rate mux output. On run 25's final netlist the steady low phase in mode A is 444.23 ps
  at SS and 444.34 ps at FF against 444.4 ps, so make mode-switch-netlist fails by 0.17 and 0.06 ps, with no data
  error and no shorter phase at the switches (run 24: 444.24 and 444.35 ps; release 1.2: 444.21 and 444.33 ps). The
  sweep of port buffer and NAND3 cells on run 20's extraction found one choice within 0.04 ps at both corners, which
  needs an RTL change and a new run.
- The hand-off Liberty views are optimistic on long port nets. make check-views fails on run 25's views with 174
  mismatches, up to 22.02 ps outside the expected range (apb_addr[8], hold at SS; run 24: 15.84 ps) and 11.0 ps on
  the trace outputs, because global placement leaves those port buffers far from their pins and the model lumps that
  wire. Its fault target passes. Placing every port buffer beside its pin needs a new run (branch port-buffers).
- Static IR drop on VSS is 12.957 mV, 1.85% of 0.7 V, which the sign-off command passes, but 0.36 mV over the 12.6 mV
  (2% of the SS supply of 0.63 V) that the specification designs the grid to.
- The DRC deck of the sign-off command draws 101 of the die's 504 windows in one run, and 203 windows with layout
  were never drawn over six seeds on run 15's layout (runs/15_drc_windows.txt).

The RTL is frozen at commit b9c5c8f, with the later changes listed in the specification (17.1.1). The outline is
fixed from the frozen netlist at 54% utilization of the core less the keep-out: die 271.30 x 171.18 um
(46,440 um2), core 266.98 x 166.86 um, with the keep-out at the north-east corner. runs/runs.rst lists every run.
Release 1.4 (commit 1025aa5, run 22), release 1.3 (commit 5ce582b, run 21), release 1.2 (commit a5c4bca, run 20),
release 1.1 (commit 0ae77dd, run 17 on run 15's database) and release 1.0 (commit a3eda07, run 15) are described in
their run records.

## Targets and results

The targets of the specification are listed below against the measured results of run 25 (flow of c3e4f76), the run
of release 1.5.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 core cycles a flit per direction | 8.0 (bench_cycles_per_flit) | 25 |
| Setup, every mode at SS with 5% OCV | slack >= 0 at 888.9 ps | +49.4 ps mode_a, +86.5 ps mode_b, +1,990.0 ps scan_shift | 25 |
| Hold, every mode at SS and FF | slack >= 0 | +4.3 ps at FF in every mode (inside the core; lane inputs +9.2 ps), +23.5 ps at SS | 25 |
| Rate mux branch gates, clock-gating checks | slack >= 0 | gate A setup +242.0 / hold +130.1 ps at SS, +323.0 / +66.3 ps at FF; gate B +455.9 / +129.5 ps at SS, +534.5 / +65.1 ps at FF; equal in mode_a and mode_b | 25 |
| core_clk insertion delay at SS, extracted | <= 350 ps | 281.9 to 342.5 ps (mode_a), 281.3 to 341.9 ps (mode_b); FF 248.4 and 247.9 ps | 25 |
| core_clk skew at SS, extracted | <= 80 ps | 60.6 ps (mode_a), 60.6 ps (mode_b); FF 54.0 ps | 25 |
| trace_clk insertion and skew at SS | <= 350 ps, <= 80 ps | 150.2 to 166.2 ps, 15.9 ps | 25 |
| Clock pin slew at TT | <= 60 ps | 43.0 ps worst (u_counters.u_gray_sync.meta[17]), 0 of 15,753 clock pins over | 25 |
| Data slew | <= 320 ps | 294.5 ps worst (SS), 286.9 ps at FF | 25 |
| SLVT share | <= 28% of cells | 3.9% of 66,097 | 25 |
| Utilization at the floorplan | 54% of the core less the keep-out | 53.94% (58.9% at the final database) | 25 |
| Static IR drop | <= 2% per rail | VSS 1.85%, VDD 1.53% of 0.7 V (VSS 12.957 mV, specification's grid figure 12.6 mV) | 25 |
| Routing | M1 to M7, no violation | no violation, no overflow | 25 |
| DRC and LVS | no marker beyond a stock block's | pass, pass (DRC on 101 of 504 windows) | 25 |
| Equivalence of the final netlist | every register proved | 19,056 of 19,058 next states proved; the two CRC verdict cones undecided by the tool, equal by make check-cones | 25 |
| Cells | about 48,000 placed (ceiling 96,000) | 50,190 at synthesis; 66,097 standard cells as placed without fill and taps (11,548 um2) and 12 macros | 25 |
| Mode switch A to B to A, 1,000 flits each way | no data error, no phase under 444.4 ps | RTL: pass, 12 of 12. Final netlist: no data error; steady mode A high/low 444.67/444.23 ps at SS and 444.56/444.34 ps at FF; the switches add no shorter phase; core_clk held low 3.85 and 2.66 ns at SS | 25 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 25 |
| Coverage | 90% of lines and branches | 728 of 728 lines, 255 of 255 branches | 25 |
| Power at the workload | recorded | 111.7 mW at TT (clock network 16.4 mW, macros 81.3 mW from Liberty and the per-macro figures) | 25 |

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
| `make bench` | The twelve testbench runs on the RTL with Verilator |
| `make model` | The two Murphi models (outside CI) |
| `make place` | Synthesis, scan replacement, floorplan, placement |
| `make final` | Clock tree, repair, routing, fill, net renaming, the threshold-swap ECO rounds (VT_ECO_MODES, default mode_a then scan_shift), final database, parasitics and GDS |
| `make views` | Hand-off views under build/views: GDS, LEF, Liberty for each mode and corner, netlist, SPEF, standalone SDC |
| `make check-views`, `make check-views-fault` | The check that the views agree with each other and with the final database, on every timed port |
| `make check-cones`, `make check-cones-fault` | The next-state cones of the CRC verdict registers, final netlist against synthesis |
| `make reset-release`, `make reset-release-fault` | The reset release testbench behind the reset-pin exception |
| `make pin-order` | Writes doc/pin_order.rst from the final database |
| `make timing-final` | Worst slack of every mode and corner on the final database, with the rate mux gating checks |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make scan-sim`, `make clock-report`, `make layout-report`, `make mode-switch`, `make four-state`, `make check-bumps` | The project's own checks, each with a `-fault` target that shows it failing on a broken input |
| `make mode-switch-credit` | The mode-switch bench with 30% credit pressure on RTL |
| `make rate-mux-sweep` | The core_clk distortion at the rate mux for other cells at its port buffer and NAND3 stages, on the final database (a probe for the record) |
| `make clock-arrivals` | The core_clk arrival at every register clock pin at SS in both modes, on the tree-stage database or (CLOCK_ARRIVALS_DB=final) the final one (a probe for the record) |
| `make clock-stages` | The core_clk stages from the port to the latest register and the nets from the rate mux to the top buffers, with their layers, widths and extracted R and C, on the final database (a probe for the record) |
| `make mode-switch-netlist` | The mode-switch bench on the final netlist with SS and FF delays (70 minutes with both corners side by side on the machine of run 22) |

CI runs `bash .ci/run`, which checks for the tools, links build/ to an empty scratch folder and runs `make ci`.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top level shispare_la |
| tb/ | Top-level testbench and reference model, mode-switch and four-state benches, macro and cell simulation models |
| model/ | Murphi models of the replay protocol and the extractor pipeline |
| constraints/ | SDC for mode_a, mode_b and scan_shift |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by make |
| eco/ | ECO rounds that earlier layouts needed and the current one does not, outside the build and CI; they run with the flow of commit c3e4f76 (eco/README.rst) |
| scripts/ | The project's own checks (floorplan, clocks, layout, scan shift, views, cones, SDF) and the pin order |
| signoff/ | Sign-off configuration; the limits file is the specification's and is kept unchanged |
| runs/ | Run table and records |
| doc/ | Specification, interface, design review, integration notes and pin orders |
