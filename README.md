# Shispare-LA

Shispare-LA is one slice of a link protocol analyzer for x4 GPU scale-up links. It watches both directions of one
link, rebuilds flits from four 32-bit lanes, checks their CRC, follows sequence numbers, acks and replays against a
shadow copy of every stored flit, reassembles packets across flit boundaries with a checkpoint per flit, checks
credits on eight virtual channels and writes 64-bit trace records of selected packets and protocol errors to two
trace ports. Its core runs at 1.125 GHz (mode A) or 750 MHz (mode B) from a glitch-free mux of two PLL clocks.
It is implemented on ASAP7 as one flat block, shispare_la, with 12 SRAM macros.

![Routed layout of run 20, release 1.2: shadow banks along the south edge, checkpoint memories on the north edge, trace FIFO memories in the east below the keep-out](runs/20_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the plan review with every later finding is in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration, with the pin orders, are in
[doc/integration.rst](doc/integration.rst).

## Release 1.2

Release 1.2 is commit a5c4bca. Its design and flow are those of commit e240002; the commits between them change
documents, records, the sampling of the view check and signoff/pending, and the commits after a5c4bca change
documents, records and the own rows of signoff/pending only. Its figures come from run 20
([runs/20_release.rst](runs/20_release.rst)): `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of e240002
with an empty build folder built everything to GDS and the hand-off views and ran the sign-off command and the own
checks. That sign-off run passed every check of the design and ended in SIGNOFF FAIL only because six rows of the
pending list, for slew misses of run 19, had nothing left under them. a5c4bca removes those rows, and the sign-off
command run again at a5c4bca on the same build folder, in which no flow stage had changed, ended in **SIGNOFF PASS**
(28 groups). Three own checks fail: make clock-report on core_clk skew at SS, make mode-switch-netlist on the low
phase by 0.19 ps, and check-views-fault, whose planted error falls outside the ports that the view check samples.
CI passed at e240002 in 2,256 s and at a5c4bca in 2,462 s.

Release 1.2 changes the core_clk structure and the repairs around it, to take off the insertion delay and skew that
release 1.1 missed. The rate mux has NAND3 gates for clk_a, clk_b and scan_clk, each enable driven by a BUFx4f SLVT,
and a NAND3 join, so mode_b no longer passes a test clock mux. The upper tree buffers stand half of the way from
their loads towards their drivers, and the tree builder's root buffer below each leaf is merged into the leaf cell
(specification 12.3 and 18.3, runs/18_clock_structure.rst). Every scan chain ends on a fixed core_clk register, so
the crossing list no longer follows the layout. The tree's leaf passes split leaves that carry the builder's dummy
loads, and the threshold rounds after routing swap the driver of any pin over 310 ps to a faster threshold.

What is closed:

- Setup and hold in mode_a, mode_b and scan_shift at SS, TT and FF on one routed database, with 5% OCV: worst setup
  +48.8 ps (mode_a, SS), worst hold +3.9 ps (FF), as listed in the table below.
- core_clk insertion delay at SS and FF in both modes on the extraction: at most 343.4 ps in mode_a and 345.9 ps in
  mode_b at SS (limit 350 ps; release 1.1: 403.2 and 430.2 ps), and skew at FF.
- Routing, DRC on the sampled windows, LVS, the power grid, clock pin slew (32.5 ps at worst, limit 60 ps), data slew
  (296.9 ps at FF, 292.6 ps at SS, limit 320 ps), SLVT share, crossings, the benches, coverage and mutants, as the
  sign-off command judges them. Its equivalence proof now decides all 15,735 registers, so the tool row of release 1.1
  is closed.

What is open, each with its figure and cause in signoff/pending:

- core_clk skew at SS on the extraction: 84.5 ps in mode_a and 87.3 ps in mode_b (limit 80 ps). The flops alone read
  77.0 ps. The latest pin is a scan lockup latch, which acts on the falling edge, and the tree's falling edges arrive
  later than its rising ones; the earliest is the one register of a gate copy that drives it without a cluster buffer
  (review finding 34).
- The core_clk phase at the rate mux output. On run 20's final netlist the steady low phase in mode A is 444.21 ps at
  SS and 444.33 ps at FF against 444.4 ps, with no data error and no shorter phase at the switches (release 1.1:
  443.21 ps). A sweep of port buffer and NAND3 cells on the extraction finds one choice within 0.04 ps at both
  corners, which needs an RTL change and a new run (runs/20_release.rst).
- The hand-off Liberty views are optimistic on the APB inputs. On run 19's views the view check, with the sampling of
  commit 3ec7db4, finds the model's hold slack up to 16.29 ps above what the derates explain at SS, because global
  placement leaves those port buffers up to 152 um from their pins and the model lumps that wire. Run 20 has the
  same placement. Its make check-views (the sampling of e240002) passes without sampling an APB input, and its fault
  target fails, since the 10 ps error it plants on scan_out[7] falls on a port that the check does not sample. The
  stricter sampling, run on run 20's views in mode_a at SS alone, finds apb_sel 20.91 ps outside. Placing every port buffer beside its pin needs a new run; the
  change is on branch port-buffers, judged at placement only.
- Static IR drop on VSS is 12.9 mV, 1.84% of 0.7 V, which the sign-off command passes, but 0.3 mV over the 12.6 mV
  (2% of the SS supply of 0.63 V) that the specification designs the grid to.
- Mutant 110 survives the bench, as before; signoff/pending gives the reason.
- The DRC deck of the sign-off command draws 101 of the die's 504 windows in one run, and 203 windows with layout
  were never drawn over six seeds on run 15's layout (runs/15_drc_windows.txt).

The RTL is frozen at commit b9c5c8f, with the later changes listed in the specification (17.1.1). The outline is
fixed from the frozen netlist at 54% utilization of the core less the keep-out: die 271.30 x 171.18 um
(46,440 um2), core 266.98 x 166.86 um, with the keep-out at the north-east corner. runs/runs.rst lists every run.
Release 1.1 (commit 0ae77dd, run 17 on run 15's database) and release 1.0 (commit a3eda07, run 15) are described in
their run records.

## Targets and results

The targets of the specification are listed below against the measured results of run 20, the release 1.2 run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 core cycles a flit per direction | 8.0 (bench_cycles_per_flit) | 20 |
| Setup, every mode at SS with 5% OCV | slack >= 0 at 888.9 ps | +48.8 ps mode_a, +61.6 ps mode_b, +2,005.1 ps scan_shift | 20 |
| Hold, every mode at SS and FF | slack >= 0 | +3.9 ps at FF in mode_a and mode_b, +9.0 ps in scan_shift, +30.4 ps at SS | 20 |
| Rate mux branch gates, clock-gating checks | slack >= 0 | gate A setup +240.9 / hold +134.4 ps at SS, +322.0 / +68.0 ps at FF; gate B +454.0 / +130.3 ps at SS, +533.2 / +66.3 ps at FF; equal in mode_a and mode_b | 20 |
| core_clk insertion delay at SS, extracted | <= 350 ps | 258.9 to 343.4 ps (mode_a), 258.6 to 345.9 ps (mode_b); FF 241.0 and 242.7 ps | 20 |
| core_clk skew at SS, extracted | <= 80 ps | 84.5 ps (mode_a), 87.3 ps (mode_b), a lockup latch latest; flops alone 77.0 ps; FF 60.3 and 62.3 ps | 20 |
| trace_clk insertion and skew at SS | <= 350 ps, <= 80 ps | 153.3 to 176.6 ps, 23.3 ps | 20 |
| Clock pin slew at TT | <= 60 ps | 32.5 ps worst of 15,750 clock pins | 20 |
| Data slew | <= 320 ps | 296.9 ps worst (FF), 292.6 ps at SS | 20 |
| SLVT share | <= 28% of cells | 4.1% of 65,965 | 20 |
| Utilization at the floorplan | 54% of the core less the keep-out | 53.9% (58.9% at the final database) | 20 |
| Static IR drop | <= 2% per rail | VSS 1.84%, VDD 1.66% of 0.7 V (VSS 12.9 mV, specification's grid figure 12.6 mV) | 20 |
| Routing | M1 to M7, no violation | no violation, no overflow | 20 |
| DRC and LVS | no marker beyond a stock block's | pass, pass (DRC on 101 of 504 windows) | 20 |
| Cells | about 48,000 placed (ceiling 96,000) | 50,020 at synthesis; 65,965 standard cells as placed without fill and taps (11,548 um2) and 12 macros | 20 |
| Mode switch A to B to A, 1,000 flits each way | no data error, no phase under 444.4 ps | RTL: pass, 12 of 12. Final netlist: no data error; steady mode A high/low 444.69/444.21 ps at SS and 444.57/444.33 ps at FF; the switches add no shorter phase; core_clk held low 3.85 and 2.66 ns | 20 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | 20 |
| Coverage | 90% of lines and branches | 720 of 720 lines, 247 of 247 branches | 20 |
| Power at the workload | recorded | 111.8 mW at TT (clock network 16.5 mW, macros 81.3 mW from Liberty and the per-macro figures) | 20 |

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
| `make views` | Hand-off views under build/views: GDS, LEF, Liberty for each mode and corner, netlist, SPEF, standalone SDC |
| `make check-views`, `make check-views-fault` | The check that the views agree with each other and with the final database |
| `make check-cones`, `make check-cones-fault` | The next-state cones of the CRC verdict registers, final netlist against synthesis |
| `make reset-release`, `make reset-release-fault` | The reset release testbench behind the reset-pin exception |
| `make pin-order` | Writes doc/pin_order.rst from the final database |
| `make timing-final` | Worst slack of every mode and corner on the final database, with the rate mux gating checks |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make scan-sim`, `make clock-report`, `make layout-report`, `make mode-switch`, `make four-state`, `make check-bumps` | The project's own checks, each with a `-fault` target that shows it failing on a broken input |
| `make mode-switch-credit` | The mode-switch bench with 30% credit pressure on RTL |
| `make rate-mux-sweep` | The core_clk distortion at the rate mux for other cells at its port buffer and NAND3 stages, on the final database (a probe for the record) |
| `make clock-stages` | The core_clk stages from the port to the latest register and the nets from the rate mux to the top buffers, with their layers, widths and extracted R and C, on the final database (a probe for the record) |
| `make mode-switch-netlist` | The mode-switch bench on the final netlist with SS and FF delays (about two hours a corner) |

CI runs `bash .ci/run`, which checks for the tools, links build/ to an empty scratch folder and runs `make ci`.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top level shispare_la |
| tb/ | Top-level testbench and reference model, mode-switch and four-state benches, macro and cell simulation models |
| model/ | Murphi models of the replay protocol and the extractor pipeline |
| constraints/ | SDC for mode_a, mode_b and scan_shift |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by make |
| scripts/ | The project's own checks (floorplan, clocks, layout, scan shift, views, cones, SDF) and the pin order |
| signoff/ | Sign-off configuration; the limits file is the specification's and is kept unchanged |
| runs/ | Run table and records |
| doc/ | Specification, interface, design review, integration notes and pin orders |
