=====================================================
Run 24: lockup latch leaves bounded by their wire
=====================================================

1. Run
======

Run 24 is the flow of commit 0486299 (make place, cts, post_cts, global_route and route, then make final views
timing-final, 8 threads), built from synthesis in an empty build folder. Its hold round by same-width swaps failed
(section 4), and the database was finished with make final views timing-final SWAP_ECO_MODES=, which 2ad4813 makes
the default. The RTL is that of commit a11cd99, unchanged
since run 22. Against run 23 the flow changes the tree stage alone: a scan lockup latch moves only to a leaf whose
driver stands within LATCH_WIRE_UM (50 um) of it, besides the 80 um reach to the leaf's registers (flow/cts.tcl,
flow/flow.mk, specification section 18.3). The sign-off command and the own checks ran at 26c427d on the
same build. The testbench change of commit 26c427d (section 3) changes no flow input. CI (bash .ci/run in a fresh
clone with an empty HOME) passed at 26c427d in about 12 minutes.

2. Lockup latches at the tree stage
===================================

Run 23 failed sign-off on one clock pin: scan_lockup_2_1 read 71.2 ps of slew at TT against 60 ps. The tree stage
had hung it on a leaf whose registers came within the 80 um reach but whose BUFx16f stood 80 um away, and the
placement estimate had read that pin under the 70 ps at SS at which the stage splits a slow leaf. The move now skips
every leaf whose driver is farther than 50 um from the latch. The wire's part of a pin's slew grows with the square
of its length, so 50 um keeps about two fifths of what 80 um gave. A first tree with a 40 um bound left
scan_lockup_0_1, in the south-west corner, on a leaf 24.3 ps after the ungated mean (357.3 ps in mode_a at SS on
placement estimates, the latest pin of the tree), because every leaf within 40 um of it is late. With 50 um the
latch reaches an earlier leaf 46.0 um away.

The core_clk latches after the move are listed below, from the tree stage log (arrivals at SS on placement
estimates, before the move) and from the extraction of the routed database before the ECO rounds (slew at TT in
mode_a, read with a probe that is not in the repository).

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 20 22

   * - Latch
     - Before the move (ps)
     - Leaf driver (um)
     - From the ungated mean (ps)
     - Clock pin slew at TT (ps)
   * - scan_lockup_0_1
     - 373.6
     - 46.0
     - 7.5
     - 27.4
   * - scan_lockup_1_1
     - 372.2
     - 45.2
     - 5.1
     - 28.6
   * - scan_lockup_2_1
     - 351.3
     - 23.1
     - 2.3
     - 25.4
   * - scan_lockup_3_1
     - 349.8
     - 48.3
     - 1.1
     - 17.0
   * - scan_lockup_4_1
     - 358.2
     - 44.8
     - 0.4
     - 24.0
   * - scan_lockup_5_1
     - 350.6
     - 44.7
     - 1.9
     - 23.8
   * - scan_lockup_6_1
     - 367.1
     - 45.0
     - 2.9
     - 30.5
   * - scan_lockup_7_1
     - 389.5
     - 33.2
     - 9.8
     - 19.7

make clock-report on the tree stage database (CLOCK_DB=build/flow/cts.odb, placement estimates) reads core_clk at
289.8 to 355.3 ps in mode_a at SS with 65.5 ps of skew, and 289.5 to 355.0 ps in mode_b, the same as run 23's tree.
The latest pin is the ungated register u_down.u_credit.g_vc[6].second_consume, not a latch. The tree passes the
stage rule of 350 + 40 ps and 80 + 25 ps (specification, section 18.3).

3. Testbench
============

The sign-off's mutant sample and CI passed every bench run with a fault that drops the resume_in_packet load in
packet_extractor (rtl/packet_extractor.sv, the line resume_in_packet <= (loop_next != 6'd0)). The flit stream always
wrote a first-packet offset that agreed with the packet carried from the flit before, so extraction from the offset
and from the carried packet gave the same records. Commit 26c427d lets the stream write a wrong offset into a new
flit that begins inside a packet, and +test=replay now ends with a core reset and such traffic in both directions,
replays of those flits from their checkpoints, 63-dword packets over three flits, and a directed case in each
direction (specification, section 19; design review, finding 46). The sign-off bench allows twelve runs, so the new
traffic is part of the replay run. No RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - make bench (Verilator, seed 1)
     - RTL
     - RTL without the resume_in_packet load
   * - +test=replay
     - pass (0.6 s), 42 up and 31 down flits with a wrong offset
     - fail, 134 errors, first: carry offset traffic: up packet records 89, expected 98
   * - The other 11 runs
     - pass
     - pass

signoff run --only lock,design,bench at 26c427d passed lock, design (14 of 14) and bench (19 of 19). CI at 26c427d
passed, with mutants 2 of 2 items.

4. Routing and the ECO rounds
=============================

Global route left no overflow and detailed route ended with no violation in 3,855 s. The hold round by same-width
swaps (flow/eco_swap.tcl) then made 23 swaps on up-lane input buffers, as in run 23, and routed their 46 nets again.
Its detailed route stopped on DRT-1231 at the SI pin of u_down.u_extractor.pkt_payload[61], which no swap touched, and
the retry routed the whole block again. Both attempts ended at 1,260 violations, every one a metal spacing violation
on M1 or M2 between a clock net (the leaves of core_clk and the gated row clocks of the hold buffer among them) and
the VDD or VSS rail, which the router did not clear in 60 further iterations. The first route of the same nets had
none. The cause was not found in this run. The round failed after 6,298 s, and the flow went on without it
(make final views timing-final SWAP_ECO_MODES=). flow/flow.mk now runs the round only when SWAP_ECO_MODES names a
mode.

The threshold rounds made 120 swaps in mode_a and 5 in scan_shift. make timing-final on the final database reads:

.. code-block:: text

   mode_a      SS  setup_wns      48.2 setup_tns         0.0 hold_wns      25.0 hold_tns         0.0
   mode_a      FF  setup_wns     226.2 setup_tns         0.0 hold_wns      -1.0 hold_tns        -1.0
   mode_b      SS  setup_wns      87.9 setup_tns         0.0 hold_wns      25.0 hold_tns         0.0
   mode_b      FF  setup_wns     226.2 setup_tns         0.0 hold_wns      -0.6 hold_tns        -0.6
   scan_shift  SS  setup_wns    1999.3 setup_tns         0.0 hold_wns      25.0 hold_tns         0.0
   scan_shift  FF  setup_wns    2149.0 setup_tns         0.0 hold_wns       8.8 hold_tns         0.0

Hold at FF misses by 1.0 ps in mode_a and 0.6 ps in mode_b on one endpoint, the up-lane register
u_up.u_destripe.lane_data_reg[1], from up_lane_data[1] through the hold buffer hold8960 (HB4xp67, RVT) and the input
buffer input229 (BUFx4, RVT). Both cells are at their slowest threshold already, and the register's LVT variant has
the smallest hold time of the three (a probe with replace_cell read 0.65 ps worse for RVT and 0.47 ps worse for
SLVT), so no threshold swap mends it. This is the miss that the swap round mended on run 23. The rate mux gating
checks pass (gate A hold +127.6 ps at SS and +65.1 ps at FF).

5. Clock trees on the extraction
================================

make clock-report on the final database passes in every mode and corner. The figures at SS and FF are listed below
against run 23.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - core_clk, extracted
     - Run 24
     - Run 23
   * - mode_a at SS
     - 276.3 to 337.5 ps, skew 61.2 ps
     - 278.8 to 342.0 ps, skew 63.2 ps
   * - mode_b at SS
     - 275.7 to 336.9 ps, skew 61.2 ps
     - 278.2 to 342.2 ps, skew 63.9 ps
   * - mode_a at FF
     - 189.5 to 243.1 ps, skew 53.6 ps
     - up to 246.7 ps, skew 55.1 ps
   * - Worst clock pin slew at TT (sign-off)
     - 44.0 ps, u_counters.u_gray_sync.meta[17]
     - 71.2 ps, scan_lockup_2_1

6. Sign-off
===========

The sign-off command ran at 26c427d on run 24's build (signoff run signoff/shispare_la.toml --record, beside the own
checks) and ended as below.

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 205 s
           error registers: 2 of 19058 registers' next states are undecided: u_down.u_crc.verdict_pass, u_up.u_crc.verdict_pass
   FAIL  slack        64 of 66 items passed, 443 s
           fail hold/mode_a/FF: -0.001011 ns (at least 0), up_lane_data[1] to u_up.u_destripe.lane_data_reg[1]$_DFF_P_/D; 1 of 32733 endpoints miss, by 0.001011 ns in all
           fail hold/mode_b/FF: -0.000639 ns (at least 0), up_lane_data[1] to u_up.u_destripe.lane_data_reg[1]$_DFF_P_/D; 1 of 32733 endpoints miss, by 0.000639 ns in all
   PASS  clocks       27 of 27 items passed, 944 s
   SIGNOFF FAIL shispare_la (not signed off): 26 passed; failed: slack; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record

Commit 2ad4813 lists the two hold misses in signoff/pending under their sign-off items, with figure and cause. The
same command at 2ad4813 on the same build (--record, which renewed runs/signoff.csv) reads every group as before and
ends as below.

.. code-block:: text

   OPEN  slack        64 of 66 items passed, 442 s
   SIGNOFF OPEN shispare_la (not signed off): 26 passed; open: equiv, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Among the other figures: power 111.7 mW at TT (clock network 16.4 mW, macros 81.3 mW), IR drop 1.85% on VSS (12.955 mV,
at the u_down_fifo macro) and 1.54% on VDD (10.8 mV), no router violation on 527,112 um of wire, DRC on 101 of 504
windows with no marker beyond the stock block's, LVS passed, crossings 13 of 13, coverage 728 of 728 lines and 255 of
255 branches, mutants 30 of 30 and 20 of 20, worst data slew 295.0 ps at SS. make layout-report passes: utilization
53.94% at the floorplan and 58.9% at the end, SLVT cells 3.9% of 65,956 standard cells.

The layout picture of run 24's final database is runs/24_routed.png (make picture-final SWAP_ECO_MODES=).

.. image:: 24_routed.png
   :alt: Routed layout of run 24

7. Own checks and status
========================

The own checks ran at 26c427d on run 24's build, beside the sign-off command, and make mode-switch-netlist on a copy
of the final files in a clone of its own.

.. code-block:: text

   PASS  four-state, four-state-fault, mode-switch, mode-switch-credit, mode-switch-fault, reset-release,
         reset-release-fault, check-bumps, check-bumps-fault, clock-report, clock-report-fault, scan-sim,
         scan-sim-fault, layout-report, layout-report-fault
   FAIL  check-views
   PASS  check-views-fault, check-cones, check-cones-fault
   FAIL  mode-switch-netlist

check-views fails with 171 mismatches (run 23: 169), up to 15.84 ps on the APB inputs (apb_addr[9], hold at SS) and
11.02 ps on the trace outputs in scan_shift, for the unchanged cause: the port buffers stand far from their pins and
the model lumps that wire.
make mode-switch-netlist (on a copy of the final files, in a clone of its own) has no data error at either corner
and fails the phase check in steady mode A, as on run 23: high and low 444.66 and 444.24 ps at SS and 444.55 and
444.35 ps at FF (run 23: 444.68 and 444.22 ps, 444.56 and 444.34 ps). The switches and the power-on add no shorter
phase, and core_clk is held low 3.853 and 2.658 ns at the switches at SS.

Weaknesses found in this run and left in the flow:

- The hold round by same-width swaps fails on run 24's database (section 4), and its cause is not known. It is off by
  default, so the lane input hold that it mended on run 23 is missed again.
- An incremental detailed route on this flow's databases stops on DRT-1231 at an SI pin that no change touched, and
  its retry routes the whole block again.
- post_cts.tcl and global_route.tcl read the SDC before their parasitics, so their repairs take the port budgets'
  reference register from arrivals without wires.
- flow/eco_swap.tcl leaves its report file empty, because it does not close it.
- The latch slews of section 2 and the threshold figures of section 4 were read with probe scripts that are not in
  the repository.

The items still open are listed in signoff/pending with their figures: the two hold misses at FF, the equivalence
tool row, the rate mux phases, the view models on long port nets and the VSS drop against the grid figure. The DRC
deck draws 101 of 504 windows in one run.
