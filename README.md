# Shispare-LA

Shispare-LA is one slice of a link protocol analyzer for x4 GPU scale-up links. It watches both directions of one
link, rebuilds flits from four 32-bit lanes, checks their CRC, follows sequence numbers, acks and replays against a
shadow copy of every stored flit, reassembles packets across flit boundaries with a checkpoint per flit, checks
credits on eight virtual channels and writes 64-bit trace records of selected packets and protocol errors to two
trace ports. Its core runs at 1.125 GHz (mode A) or 750 MHz (mode B) from a glitch-free mux of two PLL clocks.
It is implemented on ASAP7 as one flat block, shispare_la, with 12 SRAM macros.

![Routed layout of run 21, release 1.3: shadow banks along the south edge, checkpoint memories on the north edge, trace FIFO memories in the east below the keep-out](runs/21_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the plan review with every later finding is in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration, with the pin orders, are in
[doc/integration.rst](doc/integration.rst).

## Release 1.3

Release 1.3 is commit 5ce582b. Its design and flow are those of commit 25eb060; the commits between them change the
testbench, the own check benches, documents and signoff/pending, and the commits after 5ce582b change the view check's
make targets, documents, records and the own rows of signoff/pending only. Its figures come from run 21
([runs/21_release.rst](runs/21_release.rst)): `make final views timing-final` at 25eb060 built everything to GDS and
the hand-off views, and `make signoff SIGNOFF_FLAGS=--record` at f6da223 on the same build ran the sign-off command
and the own checks. That sign-off run passed every group but the equivalence proof, which left the next states of
the two CRC verdict registers undecided, and ended in SIGNOFF FAIL. 5ce582b lists that item as a 'tool:' row of
signoff/pending, and the sign-off command run again at 5ce582b on the same build folder ended in **SIGNOFF OPEN**
(27 groups passed; open: equiv). Release 1.3 is therefore not signed off, and the tool row is the only open group.
Two own checks fail: make clock-report (core_clk skew at SS, and mode_b insertion 0.3 ps over) and make check-views
(188 mismatches on long port nets). check-views-fault failed under make signoff only because it then required a
passing check-views; at 21669d1 it runs on the sessions' results and passes. CI passed at b8e58c3 in 910 s and at
b815636 in 838 s.

Release 1.3 mends four faults of release 1.2's RTL (specification 17.1.1, review findings 39 to 42):

- A link CRC error in the flit after the first pass of a search walked a correctly aligned tap round the boundary
  (8 CRC failures, a tap loss and a credit suspension for one error on the wire). While searching, a failure directly
  after a pass now keeps the boundary (specification 3.2).
- A credit overrun or over-return could be raised in the one cycle between the fall of tap fail pending and the
  suspension at a tap loss. The events now stay off in that cycle (specification 7).
- An alignment loss never got an event record, because the CRC failure of the same verdict took the cycle. Its record
  is now formed one cycle later (specification 8, interface 4.3).
- Core and APB resets that overlapped by a few ns in mode B switched core_clk to clk_a and back while RATE stayed 1.
  The power-on term is now one apb_clk register that resets RATE and feeds both rate mux branches (specification 13.2).
  The flow fixes that register beside the rate mux, so that the mux flops stay at the west edge.

Each mend has a testbench run that fails on release 1.2's RTL and passes now (search_error, credit_gap,
align_record, and the overlapped_resets case of resets), and the documents give seven behaviours at the ports that a
reader could not find before (the event-record delays of interface 4.3 among them).

What is closed:

- Setup and hold in mode_a, mode_b and scan_shift at SS, TT and FF on one routed database, with 5% OCV: worst setup
  +25.6 ps (mode_a, SS), worst hold +10.5 ps (FF), as listed in the table below.
- Routing, DRC on the sampled windows, LVS, the power grid, clock pin slew (33.4 ps at worst, limit 60 ps), data slew
  (307.8 ps at SS, limit 320 ps), SLVT share, crossings (13 of 13, the power-on register included), the benches (12
  runs), coverage (726 of 726 lines, 249 of 249 branches) and mutants (30 of 30, 20 of 20), as the sign-off command
  judges them.

What is open, each with its figure and cause in signoff/pending:

- The sign-off equivalence proof leaves the next states of the two CRC verdict registers undecided on run 21's
  netlist (ABC at 50,000 conflicts), as on run 15's; it decided them on runs 19 and 20. This is a 'tool:' row of
  signoff/pending, and make check-cones, which compares both cones of the final netlist with those after synthesis,
  stands in and passes.
- core_clk skew at SS on the extraction: 85.0 ps in mode_a and 87.8 ps in mode_b (limit 80 ps), and in mode_b the
  latest pin reads 350.3 ps, 0.3 ps over the 350 ps insertion limit. The latest pin is the scan lockup latch
  scan_lockup_6_1 on its falling edge, and the earliest the one register of a gate copy (review finding 34). The
  registers alone, on the rising edge, read 262.5 to 341.0 ps with 78.5 ps of skew.
- The core_clk phase at the rate mux output. On run 21's final netlist the steady low phase in mode A is 444.31 ps at
  SS and 444.37 ps at FF against 444.4 ps, so make mode-switch-netlist fails by 0.09 and 0.03 ps, with no data error
  and no shorter phase at the switches (release 1.2: 444.21 and 444.33 ps). The sweep of port buffer and NAND3 cells
  on run 20's extraction found one choice within 0.04 ps at both corners, which needs an RTL change and a new run.
- The hand-off Liberty views are optimistic on long port nets. The view check now compares every timed port and
  fails on run 21's views with 188 mismatches, up to 19.46 ps outside the expected range (apb_rdata[17], setup at FF)
  and 16.98 ps on the APB inputs (hold at SS), because global placement leaves those port buffers far from their pins
  and the model lumps that wire. Its fault target passes: the check catches the moved LEF pin and the scan_out[7]
  arcs made 10 ps early. Placing every port buffer beside its pin needs a new run (branch port-buffers, judged at
  placement only).
- Static IR drop on VSS is 12.9 mV, 1.84% of 0.7 V, which the sign-off command passes, but 0.3 mV over the 12.6 mV
  (2% of the SS supply of 0.63 V) that the specification designs the grid to.
- The DRC deck of the sign-off command draws 101 of the die's 504 windows in one run, and 203 windows with layout
  were never drawn over six seeds on run 15's layout (runs/15_drc_windows.txt).

The RTL is frozen at commit b9c5c8f, with the later changes listed in the specification (17.1.1). The outline is
fixed from the frozen netlist at 54% utilization of the core less the keep-out: die 271.30 x 171.18 um
(46,440 um2), core 266.98 x 166.86 um, with the keep-out at the north-east corner. runs/runs.rst lists every run.
Release 1.2 (commit a5c4bca, run 20), release 1.1 (commit 0ae77dd, run 17 on run 15's database) and release 1.0
(commit a3eda07, run 15) are described in their run records.

## Targets and results

The targets of the specification are listed below against the measured results of run 21, the release 1.3 run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 core cycles a flit per direction | 8.0 (bench_cycles_per_flit) | 21 |
| Setup, every mode at SS with 5% OCV | slack >= 0 at 888.9 ps | +25.6 ps mode_a, +65.0 ps mode_b, +1,980.2 ps scan_shift | 21 |
| Hold, every mode at SS and FF | slack >= 0 | +10.5 ps at FF in every mode, +26.4 ps at SS | 21 |
| Rate mux branch gates, clock-gating checks | slack >= 0 | gate A setup +239.0 / hold +132.5 ps at SS, +320.5 / +67.8 ps at FF; gate B +452.4 / +132.8 ps at SS, +530.6 / +67.7 ps at FF; equal in mode_a and mode_b | 21 |
| core_clk insertion delay at SS, extracted | <= 350 ps | 262.5 to 347.5 ps (mode_a), 262.5 to 350.3 ps (mode_b), a lockup latch latest; FF 247.5 and 247.2 ps | 21 |
| core_clk skew at SS, extracted | <= 80 ps | 85.0 ps (mode_a), 87.8 ps (mode_b); registers alone on the rising edge 78.5 ps; FF 65.1 ps in both modes | 21 |
| trace_clk insertion and skew at SS | <= 350 ps, <= 80 ps | 150.1 to 164.0 ps, 13.9 ps | 21 |
| Clock pin slew at TT | <= 60 ps | 33.4 ps worst of 15,752 clock pins | 21 |
| Data slew | <= 320 ps | 307.8 ps worst (SS), 294.9 ps at FF | 21 |
| SLVT share | <= 28% of cells | 4.1% of 66,086 | 21 |
| Utilization at the floorplan | 54% of the core less the keep-out | 53.95% (59.0% at the final database) | 21 |
| Static IR drop | <= 2% per rail | VSS 1.84%, VDD 1.70% of 0.7 V (VSS 12.9 mV, specification's grid figure 12.6 mV) | 21 |
| Routing | M1 to M7, no violation | no violation, no overflow | 21 |
| DRC and LVS | no marker beyond a stock block's | pass, pass (DRC on 101 of 504 windows) | 21 |
| Equivalence of the final netlist | every register proved | 19,056 of 19,058 next states proved; the two CRC verdict cones undecided by the tool, equal by make check-cones | 21 |
| Cells | about 48,000 placed (ceiling 96,000) | 50,150 at synthesis; 66,086 standard cells as placed without fill and taps (11,556 um2) and 12 macros | 21 |
| Mode switch A to B to A, 1,000 flits each way | no data error, no phase under 444.4 ps | RTL: pass, 12 of 12. Final netlist: no data error; steady mode A high/low 444.59/444.31 ps at SS and 444.53/444.37 ps at FF; the switches add no shorter phase; core_clk held low 3.85 and 2.66 ns at SS | 21 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 21 |
| Coverage | 90% of lines and branches | 726 of 726 lines, 249 of 249 branches | 21 |
| Power at the workload | recorded | 111.6 mW at TT (clock network 16.4 mW, macros 81.3 mW from Liberty and the per-macro figures) | 21 |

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
| `make final ECO_MODES="mode_a"` | The same with a routing ECO round per listed mode before the threshold rounds (default: none) |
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
| `make clock-stages` | The core_clk stages from the port to the latest register and the nets from the rate mux to the top buffers, with their layers, widths and extracted R and C, on the final database (a probe for the record) |
| `make mode-switch-netlist` | The mode-switch bench on the final netlist with SS and FF delays (about an hour a corner on the machine of run 21) |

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
