# Shispare-LA

Shispare-LA is one slice of a link protocol analyzer for x4 GPU scale-up links. It watches both directions of one
link, rebuilds flits from four 32-bit lanes, checks their CRC, follows sequence numbers, acks and replays against a
shadow copy of every stored flit, reassembles packets across flit boundaries with a checkpoint per flit, checks
credits on eight virtual channels and writes 64-bit trace records of selected packets and protocol errors to two
trace ports. Its core runs at 1.125 GHz (mode A) or 750 MHz (mode B) from a glitch-free mux of two PLL clocks.
It is implemented on ASAP7 as one flat block, shispare_la, with 12 SRAM macros.

![Routed layout of run 24: shadow banks along the south edge, checkpoint memories on the north edge, trace FIFO memories in the east below the keep-out](runs/24_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the plan review with every later finding is in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration, with the pin orders, are in
[doc/integration.rst](doc/integration.rst).

## Current state: run 24 (flow of 0486299), not a release

The flow at commit 0486299, with the RTL of commit a11cd99, built run 24 ([runs/24_latch_wire.rst](runs/24_latch_wire.rst))
from synthesis in an empty build folder: `make place cts post_cts global_route route`, then `make final views
timing-final SWAP_ECO_MODES=`, 8 threads. The sign-off command (`signoff run signoff/shispare_la.toml --record`)
and the own checks ran on that build. At commit 26c427d the sign-off command ended in **SIGNOFF FAIL**: 26 groups
passed, equiv is open on its 'tool:' row, and slack failed on hold at FF on one endpoint (-1.011 ps in mode_a,
-0.639 ps in mode_b). Both misses now stand in signoff/pending under their sign-off items, with figure and cause, so
the same command at 2ad4813 on the same build ends in **SIGNOFF OPEN** (26 passed; open: equiv, slack). Run 24 is
not signed off and is not a release. Release 1.4
(commit 1025aa5, run 22, [runs/22_release.rst](runs/22_release.rst)) stays the latest release. Of the own checks,
make check-views and make mode-switch-netlist fail, as on release 1.4, and every other one passes. CI passed at
26c427d.

Run 24 mends the clock pin slew that failed run 23. The tree stage moves each scan lockup latch to the leaf that
brings its falling edge nearest the ungated mean, and on run 23 it hung scan_lockup_2_1 on a leaf whose driver stood
80 um away (71.2 ps at TT against 60 ps). A latch now moves only to a leaf whose driver stands within 50 um of it
(0486299, specification 18.3). Every latch's leaf driver is 23.1 to 48.3 um away, the sign-off clocks group passes
27 of 27 items, and the worst clock pin slew at TT is 44.0 ps. make clock-report passes: core_clk at SS reads 276.3
to 337.5 ps in mode_a and 275.7 to 336.9 ps in mode_b, with 61.2 ps of skew.

The hold round by same-width swaps, which mended the lane input hold on run 23, failed on run 24's database: its
detailed route stopped on DRT-1231 at an SI pin that no swap touched, and both attempts ended at 1,260 metal spacing
violations between clock nets and the M1 and M2 rails. The cause was not found, the round is now off by default,
and without it hold at FF misses by 1.0 ps on the path from up_lane_data[1] to u_up.u_destripe.lane_data_reg[1].

The testbench gained flits that begin inside a packet and carry a wrong first-packet offset (26c427d). A fault that
drops the resume_in_packet load of packet_extractor passed every bench run before; +test=replay now fails on it.

What run 24 closes:

- Setup in mode_a, mode_b and scan_shift at SS, TT and FF on one routed database, with 5% OCV: worst +48.2 ps
  (mode_a, SS). Hold at SS and TT in every mode and at FF in scan_shift.
- Clock pin slew, capacitance and fanout, the port register skew, and every other item of the clocks group.
- core_clk insertion delay and skew at SS and FF in both modes, and trace_clk insertion and skew (make clock-report).
- Routing, DRC on the sampled windows, LVS, the power grid, IR drop, crossings (13 of 13), the benches, coverage and
  mutants, as the sign-off command judges them.

What is open, each with its figure and cause in signoff/pending:

- Hold at FF on one lane input path: -1.011 ps in mode_a and -0.639 ps in mode_b, 1 of 32,733 endpoints, because the
  hold round by same-width swaps failed in routing (above).
- The sign-off equivalence proof leaves the next states of the two CRC verdict registers undecided (19,056 of 19,058
  registers proved), as on runs 15 and 21 to 23. This is a 'tool:' row of signoff/pending, and make check-cones, which
  compares both cones of the final netlist with those after synthesis, stands in and passes.
- The core_clk phase at the rate mux output. On run 24's final netlist the steady low phase in mode A is 444.24 ps
  at SS and 444.35 ps at FF against 444.4 ps, so make mode-switch-netlist fails by 0.16 and 0.05 ps, with no data
  error and no shorter phase at the switches (run 23: 444.22 and 444.34 ps). The sweep of port buffer and NAND3 cells on run
  20's extraction found one choice within 0.04 ps at both corners, which needs an RTL change and a new run.
- The hand-off Liberty views are optimistic on long port nets. make check-views fails on run 24's views with 171
  mismatches, up to 15.84 ps outside the expected range (apb_addr[9], hold at SS) and 11.02 ps on the trace outputs
  in scan_shift, because global placement leaves those port buffers far from their pins and the model lumps that
  wire. Its fault target passes. Placing every port buffer beside its pin needs a new run (branch port-buffers).
- Static IR drop on VSS is 12.955 mV, 1.85% of 0.7 V, which the sign-off command passes, but 0.36 mV over the 12.6 mV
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

The targets of the specification are listed below against the measured results of run 24 (flow of 0486299), which is
not a release: it misses hold at FF on one endpoint.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 8 core cycles a flit per direction | 8.0 (bench_cycles_per_flit) | 24 |
| Setup, every mode at SS with 5% OCV | slack >= 0 at 888.9 ps | +48.2 ps mode_a, +87.9 ps mode_b, +1,999.3 ps scan_shift | 24 |
| Hold, every mode at SS and FF | slack >= 0 | **misses** at FF on one endpoint: -1.0 ps mode_a, -0.6 ps mode_b; +8.8 ps scan_shift at FF, +25.0 ps at SS | 24 |
| Rate mux branch gates, clock-gating checks | slack >= 0 | gate A setup +244.5 / hold +127.6 ps at SS, +324.3 / +65.1 ps at FF; gate B +456.0 / +129.5 ps at SS, +534.6 / +65.1 ps at FF; equal in mode_a and mode_b | 24 |
| core_clk insertion delay at SS, extracted | <= 350 ps | 276.3 to 337.5 ps (mode_a), 275.7 to 336.9 ps (mode_b); FF 243.1 and 242.6 ps | 24 |
| core_clk skew at SS, extracted | <= 80 ps | 61.2 ps (mode_a), 61.2 ps (mode_b); FF 53.6 ps | 24 |
| trace_clk insertion and skew at SS | <= 350 ps, <= 80 ps | 149.0 to 165.6 ps, 16.6 ps | 24 |
| Clock pin slew at TT | <= 60 ps | 44.0 ps worst (u_counters.u_gray_sync.meta[17]), 0 of 15,753 clock pins over | 24 |
| Data slew | <= 320 ps | 295.0 ps worst (SS), 271.8 ps at FF | 24 |
| SLVT share | <= 28% of cells | 3.9% of 65,956 | 24 |
| Utilization at the floorplan | 54% of the core less the keep-out | 53.94% (58.9% at the final database) | 24 |
| Static IR drop | <= 2% per rail | VSS 1.85%, VDD 1.54% of 0.7 V (VSS 12.955 mV, specification's grid figure 12.6 mV) | 24 |
| Routing | M1 to M7, no violation | no violation, no overflow | 24 |
| DRC and LVS | no marker beyond a stock block's | pass, pass (DRC on 101 of 504 windows) | 24 |
| Equivalence of the final netlist | every register proved | 19,056 of 19,058 next states proved; the two CRC verdict cones undecided by the tool, equal by make check-cones | 24 |
| Cells | about 48,000 placed (ceiling 96,000) | 50,190 at synthesis; 65,956 standard cells as placed without fill and taps (11,533 um2) and 12 macros | 24 |
| Mode switch A to B to A, 1,000 flits each way | no data error, no phase under 444.4 ps | RTL: pass, 12 of 12. Final netlist: no data error; steady mode A high/low 444.66/444.24 ps at SS and 444.55/444.35 ps at FF; the switches add no shorter phase; core_clk held low 3.85 and 2.66 ns at SS | 24 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 24 |
| Coverage | 90% of lines and branches | 728 of 728 lines, 255 of 255 branches | 24 |
| Power at the workload | recorded | 111.7 mW at TT (clock network 16.4 mW, macros 81.3 mW from Liberty and the per-macro figures) | 24 |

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
