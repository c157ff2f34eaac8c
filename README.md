# Shispare-LA

Shispare-LA is one slice of a link protocol analyzer for x4 GPU scale-up links. It watches both directions of one
link, rebuilds flits from four 32-bit lanes, checks their CRC, follows sequence numbers, acks and replays against a
shadow copy of every stored flit, reassembles packets across flit boundaries with a checkpoint per flit, checks
credits on eight virtual channels and writes 64-bit trace records of selected packets and protocol errors to two
trace ports. Its core runs at 1.125 GHz (mode A) or 750 MHz (mode B) from a glitch-free mux of two PLL clocks.
It is implemented on ASAP7 as one flat block, shispare_la, with 12 SRAM macros.

![Routed layout of run 22, release 1.4: shadow banks along the south edge, checkpoint memories on the north edge, trace FIFO memories in the east below the keep-out](runs/22_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the plan review with every later finding is in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration, with the pin orders, are in
[doc/integration.rst](doc/integration.rst).

## Release 1.4

Release 1.4 is commit 1025aa5. Its RTL is that of commit a11cd99 and its flow that of commit 07b3345; the commits
after 07b3345 change the testbench, documents, records and the own rows of signoff/pending, and 37ac8f6 adds the
clock-arrivals probe, which no flow stage or check uses. Its figures come from run 22
([runs/22_release.rst](runs/22_release.rst)): `make final views timing-final` at 07b3345 built everything to GDS and
the hand-off views, `make signoff SIGNOFF_FLAGS=--record` at 08aa915 on the same build ran the sign-off command and
the own checks, and the sign-off command run again at 1025aa5 on the same build folder (`signoff run --record`,
1,727 s) ended in **SIGNOFF OPEN** (27 groups passed; open: equiv). Release 1.4 is therefore not signed off, and the
equivalence tool row is the only open group. Three own checks fail: make clock-report (core_clk insertion in mode_a at
SS, 0.1 ps over), make check-views (174 mismatches on long port nets) and make mode-switch-netlist (no data error, but
the steady mode A low phase is 0.13 ps at SS and 0.06 ps at FF short of 444.4 ps). CI passed at 08aa915 in 879 s and
at 1025aa5 in 1,284 s, beside the sign-off run.

Release 1.4 mends two faults of release 1.3's RTL (specification 17.1.1, review findings 39 and 42):

- A link error burst over the two flits after the first pass of a search still walked a correct boundary round
  (9 CRC failures, a tap loss and a credit suspension per direction for two errors on the wire). After a pass, a
  searching aligner now rides through two failures in a row and slips on the third, as a locked one does
  (specification 3.2). The relock bounds stay 9, 11 and 5 flits (specification 3.3).
- A RATE write completed in the first apb_clk cycles after a power-on was lost, because the power-on register outlasts
  the APB reset by one apb_clk cycle and has priority over the write. apb_slave is now held in reset while that
  register is set, so such an access waits with apb_ready low (specification 10 and 13.2). No other register written
  from a port has a reset that ends after its port's.

Each mend has testbench cases that fail on release 1.3's RTL and pass now: the burst in search_error (174 error lines
on release 1.3's RTL), three relock steps in alignment, 60 power-on RATE writes in apb (21 lost on release 1.3's RTL)
and 40 in the overlapped_resets case of resets (15 lost). Interface 4.3 now also gives the cycle in which the
expected sequence number changes after a flit decision.

The clock tree changes with the release (07b3345, specification 18.3). Gate copies take groups of at most 48
registers, each lockup latch hangs on the leaf that brings its falling edge nearest the ungated mean, and a gate copy
with a single register gets a buffer of its own. core_clk skew at SS falls from 85.0 and 87.8 ps (run 21) to 68.1 ps
in both modes, under the 80 ps limit and run 20's 84.5 and 87.3 ps. The insertion delay is 350.0 ps in mode_b, which
meets the limit, and 350.1 ps in mode_a, 0.1 ps over it.

What is closed:

- Setup and hold in mode_a, mode_b and scan_shift at SS, TT and FF on one routed database, with 5% OCV: worst setup
  +51.4 ps (mode_a, SS), worst hold +9.1 ps (FF), as listed in the table below.
- core_clk skew at SS and FF in both modes, and trace_clk insertion and skew.
- Routing, DRC on the sampled windows, LVS, the power grid, clock pin slew (47.7 ps at worst, limit 60 ps), data slew
  (302.7 ps at SS, limit 320 ps), SLVT share, crossings (13 of 13), the benches (12 runs), coverage (728 of 728 lines,
  255 of 255 branches) and mutants (30 of 30, 20 of 20), as the sign-off command judges them.

What is open, each with its figure and cause in signoff/pending:

- The sign-off equivalence proof leaves the next states of the two CRC verdict registers undecided on run 22's
  netlist (ABC at 50,000 conflicts), as on runs 15 and 21; it decided them on runs 19 and 20. This is a 'tool:' row of
  signoff/pending, and make check-cones, which compares both cones of the final netlist with those after synthesis,
  stands in and passes.
- core_clk insertion at SS in mode_a: the latest pin reads 350.1 ps, 0.1 ps over the 350 ps limit. The latest pins
  are the registers of one gate copy that stands about 23 um from its cluster buffers and 41 um from its node driver.
  Placing each gate copy at its clusters needs a new run.
- The core_clk phase at the rate mux output. On run 22's final netlist the steady low phase in mode A is 444.27 ps at
  SS and 444.34 ps at FF against 444.4 ps, so make mode-switch-netlist fails by 0.13 and 0.06 ps, with no data error
  and no shorter phase at the switches (release 1.3: 444.31 and 444.37 ps). The sweep of port buffer and NAND3 cells
  on run 20's extraction found one choice within 0.04 ps at both corners, which needs an RTL change and a new run.
- The hand-off Liberty views are optimistic on long port nets. The view check compares every timed port and fails on
  run 22's views with 174 mismatches, up to 19.70 ps outside the expected range (apb_write, hold at SS) and 10.57 ps
  on the trace outputs in scan_shift, because global placement leaves those port buffers far from their pins and the
  model lumps that wire. Its fault target passes. Placing every port buffer beside its pin needs a new run (branch
  port-buffers, judged at placement only).
- Static IR drop on VSS is 13.0 mV, 1.85% of 0.7 V, which the sign-off command passes, but 0.4 mV over the 12.6 mV
  (2% of the SS supply of 0.63 V) that the specification designs the grid to.
- The DRC deck of the sign-off command draws 101 of the die's 504 windows in one run, and 203 windows with layout
  were never drawn over six seeds on run 15's layout (runs/15_drc_windows.txt).

The RTL is frozen at commit b9c5c8f, with the later changes listed in the specification (17.1.1). The outline is
fixed from the frozen netlist at 54% utilization of the core less the keep-out: die 271.30 x 171.18 um
(46,440 um2), core 266.98 x 166.86 um, with the keep-out at the north-east corner. runs/runs.rst lists every run.
Release 1.3 (commit 5ce582b, run 21), release 1.2 (commit a5c4bca, run 20), release 1.1 (commit 0ae77dd, run 17 on
run 15's database) and release 1.0 (commit a3eda07, run 15) are described in their run records.

## Targets and results

The targets of the specification are listed below against the measured results of run 22, the release 1.4 run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 core cycles a flit per direction | 8.0 (bench_cycles_per_flit) | 22 |
| Setup, every mode at SS with 5% OCV | slack >= 0 at 888.9 ps | +51.4 ps mode_a, +87.4 ps mode_b, +1,970.5 ps scan_shift | 22 |
| Hold, every mode at SS and FF | slack >= 0 | +9.1 ps at FF in every mode, +30.1 ps at SS | 22 |
| Rate mux branch gates, clock-gating checks | slack >= 0 | gate A setup +245.9 / hold +125.9 ps at SS, +325.1 / +64.2 ps at FF; gate B +456.1 / +129.2 ps at SS, +534.4 / +65.1 ps at FF; equal in mode_a and mode_b | 22 |
| core_clk insertion delay at SS, extracted | <= 350 ps | 282.0 to 350.1 ps (mode_a, 0.1 ps over), 281.9 to 350.0 ps (mode_b); FF 250.6 and 250.4 ps | 22 |
| core_clk skew at SS, extracted | <= 80 ps | 68.1 ps in both modes; FF 55.7 ps | 22 |
| trace_clk insertion and skew at SS | <= 350 ps, <= 80 ps | 150.4 to 166.3 ps, 15.9 ps | 22 |
| Clock pin slew at TT | <= 60 ps | 47.7 ps worst of 15,753 clock pins (scan_lockup_0_1) | 22 |
| Data slew | <= 320 ps | 302.7 ps worst (SS), 256.6 ps at FF | 22 |
| SLVT share | <= 28% of cells | 4.1% of 66,144 | 22 |
| Utilization at the floorplan | 54% of the core less the keep-out | 53.94% (59.0% at the final database) | 22 |
| Static IR drop | <= 2% per rail | VSS 1.85%, VDD 1.53% of 0.7 V (VSS 13.0 mV, specification's grid figure 12.6 mV) | 22 |
| Routing | M1 to M7, no violation | no violation, no overflow | 22 |
| DRC and LVS | no marker beyond a stock block's | pass, pass (DRC on 101 of 504 windows) | 22 |
| Equivalence of the final netlist | every register proved | 19,053 of 19,055 next states proved; the two CRC verdict cones undecided by the tool, equal by make check-cones | 22 |
| Cells | about 48,000 placed (ceiling 96,000) | 50,190 at synthesis; 66,144 standard cells as placed without fill and taps (11,570 um2) and 12 macros | 22 |
| Mode switch A to B to A, 1,000 flits each way | no data error, no phase under 444.4 ps | RTL: pass, 12 of 12. Final netlist: no data error; steady mode A high/low 444.63/444.27 ps at SS and 444.56/444.34 ps at FF; the switches add no shorter phase; core_clk held low 3.85 and 2.66 ns at SS | 22 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 22 |
| Coverage | 90% of lines and branches | 728 of 728 lines, 255 of 255 branches | 22 |
| Power at the workload | recorded | 111.8 mW at TT (clock network 16.5 mW, macros 81.3 mW from Liberty and the per-macro figures) | 22 |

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
| scripts/ | The project's own checks (floorplan, clocks, layout, scan shift, views, cones, SDF) and the pin order |
| signoff/ | Sign-off configuration; the limits file is the specification's and is kept unchanged |
| runs/ | Run table and records |
| doc/ | Specification, interface, design review, integration notes and pin orders |
