=========================================================
Run 25: port reference register picked on estimated wires
=========================================================

1. Run
======

Run 25 is the flow of commit c3e4f76 on run 24's synthesis, placement and tree-stage databases, which that commit
leaves unchanged: make final timing-final, then make views and make picture-final, 8 threads, in a build folder that
held a copy of run 24's stages. Every stage from the repair after the tree on ran again. The RTL is that of commit
a11cd99, unchanged since run 22. The sign-off command and the own checks ran at commit 945f02e on this build, whose
stage inputs are those of c3e4f76 (commit e607626 moves the ECO rounds that route again out of the flow and leaves the
inputs of every stage unchanged, so make reran none of them).

2. Cause and fix
================

Run 24 missed hold at FF by 1.0 ps on one lane input (up_lane_data[1], runs/24_latch_wire.rst). The port budgets of
the SDC count from a reference register, the one nearest the mean clock arrival at the moment the SDC is read. The
repair sessions after the tree and at global route read the SDC before their parasitic estimates, so they picked that
register on arrivals without wires, and the routed layout, read by sign-off with the extraction in place, saw another
one. Design review finding 45 found and mended the same fault in the ECO rounds.

The table below gives the hold slack of the up-lane inputs at FF in mode_a on run 24's global-route database, with
placement estimates, as read by OpenSTA with the SDC read before and after the estimates (a probe that is not in the
repository).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run 24, global-route database, FF, mode_a
     - SDC before the estimates
     - SDC after the estimates
   * - Reference register of core_clk
     - u_down.u_writer.queue[0][58]
     - u_registers.filter_word[20][25]
   * - up_lane_data[1] to u_up.u_destripe.lane_data_reg[1]
     - +16.0 ps
     - +3.6 ps
   * - Worst lane input
     - +15.7 ps (lane_data_reg[76])
     - +3.3 ps (lane_data_reg[76])

The SDC cannot simply move after the estimates, because both need the clocks: the estimates give clock nets their
own wire model, and the global router keeps the nets that OpenSTA finds on a clock on M4 and above (it marked 29 more
clock nets in run 24's mode_a session than the tree stage had). Each repair session now reads the SDC, estimates,
and reads the SDC again (flow/repair_sdc.tcl). A probe that reads the SDC twice on run 24's global-route database
picks the same register and the same slack as one that reads it after the estimates alone, with no new warning.

3. Repair and routing
=====================

The repair after the tree inserted 5,715 hold buffers in mode_a (run 24: 5,622), and the repair at global route 3,224
(run 24: 3,166). The table gives every repair session against run 24.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Hold buffers inserted
     - Run 25
     - Run 24
   * - After the tree: mode_a, mode_b, scan_shift
     - 5,715, 25, 14
     - 5,622, 15, 12
   * - Global route: mode_a, mode_b, scan_shift
     - 3,224, 53, 7
     - 3,166, 69, 13
   * - Threshold rounds: mode_a, scan_shift
     - 24 and 1 swaps
     - 120 and 5 swaps
   * - Standard-cell area after global route
     - 24,268 um2
     - 24,253 um2

Global route left no overflow (654,239 um). Detailed route took 5,112 s and ended with no violation. No ECO round
routed again, and the threshold rounds moved no wire.

4. Timing
=========

make timing-final on the final database reads:

.. code-block:: text

   mode_a      SS  setup_wns      49.4 setup_tns         0.0 hold_wns      23.5 hold_tns         0.0
   mode_a      FF  setup_wns     218.4 setup_tns         0.0 hold_wns       4.3 hold_tns         0.0
   mode_a      TT  setup_wns     176.1 setup_tns         0.0 hold_wns      13.0 hold_tns         0.0
   mode_b      SS  setup_wns      86.5 setup_tns         0.0 hold_wns      23.5 hold_tns         0.0
   mode_b      FF  setup_wns     218.4 setup_tns         0.0 hold_wns       4.3 hold_tns         0.0
   mode_b      TT  setup_wns     176.1 setup_tns         0.0 hold_wns      13.0 hold_tns         0.0
   scan_shift  SS  setup_wns    1990.0 setup_tns         0.0 hold_wns      23.5 hold_tns         0.0
   scan_shift  FF  setup_wns    2148.4 setup_tns         0.0 hold_wns       4.3 hold_tns         0.0

The worst hold at FF in the functional modes is now inside the core, from u_up.u_tracker.u_channel.g_capture[3] to
its captured[97] register. The lane inputs read +9.20 ps (mode_a) and +9.25 ps (mode_b) at FF, both at
up_lane_data[12], with the extraction read before the SDC as sign-off reads it (a probe, below). Run 24 read -1.0 ps
there.

.. code-block:: text

   read_platform_liberty FF; read_db build/flow/final.odb; set_platform_rc
   read_spef build/flow/final.spef
   set ::clock_tree_built 1; read_sdc constraints/MODE.sdc
   report_checks -path_delay min -from [get_ports {up_lane_* down_lane_*}] -group_path_count 3 -format end

5. Clock trees on the extraction
================================

The tree stage is run 24's, and make clock-report on the final database passes in both modes at SS and FF. The figures
are listed below against run 24. The routing of run 25 brings the latest core_clk pin 5 ps later at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - core_clk, extracted
     - Run 25
     - Run 24
   * - mode_a at SS
     - 281.9 to 342.5 ps, skew 60.6 ps
     - 276.3 to 337.5 ps, skew 61.2 ps
   * - mode_b at SS
     - 281.3 to 341.9 ps, skew 60.6 ps
     - 275.7 to 336.9 ps, skew 61.2 ps
   * - mode_a at FF
     - 194.4 to 248.4 ps, skew 54.0 ps
     - 189.5 to 243.1 ps, skew 53.6 ps
   * - Worst clock pin slew at TT (sign-off)
     - 43.0 ps, u_counters.u_gray_sync.meta[17]
     - 44.0 ps, u_counters.u_gray_sync.meta[17]

6. Sign-off
===========

The sign-off command ran at 945f02e on run 25's build (signoff run signoff/shispare_la.toml --record, which renewed
runs/signoff.csv) and ended as below.

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 269 s
           error registers: 2 of 19058 registers' next states are undecided: u_down.u_crc.verdict_pass, u_up.u_crc.verdict_pass [open: tool: ...]
   PASS  slack        66 of 66 items passed, 650 s
   PASS  clocks       27 of 27 items passed, 1392 s
   SIGNOFF OPEN shispare_la (not signed off): 27 passed; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same command at commit 2ffe605, which brings signoff/pending and the documents to run 25, ran again on the same
build (signoff run signoff/shispare_la.toml --record --out build/signoff_release), took 1,796 s, wrote the same
figures to runs/signoff.csv and ended as below. CI (bash .ci/run in a fresh clone with an empty HOME) passed at
2ffe605 in about 15 minutes, beside that run.

.. code-block:: text

   SIGNOFF OPEN shispare_la (not signed off): 27 passed; open: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack items at FF read hold +4.262 ps in every mode, from u_up.u_tracker.u_channel.g_capture[1].captured[88] to
g_capture[3].captured[97]/SI, and setup at SS reads +49.4 ps in mode_a (u_down.u_credit.return_count[0] to
available[42]). Among the other figures: power 111.7 mW at TT (clock network 16.4 mW, macros 81.3 mW), IR drop 1.85%
on VSS (12.957 mV, at the u_down_fifo macro) and 1.53% on VDD (10.7 mV), no router violation on 527,146 um of wire,
DRC on 101 of 504 windows with no marker beyond the stock block's, LVS passed, crossings 13 of 13, coverage 728 of 728
lines and 255 of 255 branches, mutants 30 of 30 and 20 of 20, worst data slew 294.5 ps at SS. make layout-report
passes: utilization 53.94% at the floorplan and 58.9% at the end, SLVT cells 3.9% of 66,097 standard cells.

The layout picture of run 25's final database is runs/25_routed.png (make picture-final).

.. image:: 25_routed.png
   :alt: Routed layout of run 25

7. Own checks and status
========================

The own checks ran at 945f02e on run 25's build, beside the sign-off command, and make mode-switch-netlist on a copy
of the final files in a clone of its own.

.. code-block:: text

   PASS  check-bumps, check-bumps-fault, four-state, four-state-fault, mode-switch, mode-switch-credit,
         mode-switch-fault, scan-sim, scan-sim-fault, clock-report, clock-report-fault, layout-report,
         layout-report-fault
   FAIL  check-views
   PASS  check-views-fault, check-cones, check-cones-fault, reset-release, reset-release-fault
   FAIL  mode-switch-netlist

check-views fails with 174 mismatches (run 24: 171), up to 22.02 ps on the APB inputs (apb_addr[8], hold at SS; run
24: 15.84 ps at apb_addr[9]) and 11.0 ps on the trace outputs, for the unchanged cause: the port buffers stand far
from their pins and the model lumps that wire. Why the APB figure grew by 6.2 ps was not studied in this run.
make mode-switch-netlist (on a copy of the final files, in a clone of its own) has no data error at either corner
and fails the phase check in steady mode A, as on run 24: high and low 444.67 and 444.23 ps at SS and 444.56 and
444.34 ps at FF (run 24: 444.66 and 444.24 ps, 444.55 and 444.35 ps). The low phase stays above the 444.21 ps (SS)
and 444.33 ps (FF) of release 1.2. The switches and the power-on add no shorter phase, and core_clk is held low 3.853
and 2.658 ns at the switches at SS.

Weaknesses found in this run and left in the flow:

- The cause of the spacing violations that failed the hold round by same-width swaps on run 24 is still not known
  (design review, finding 47). That round and the routing round of eco.tcl are outside the flow, in eco/.
- The repair sessions read the SDC twice. The second read redefines every clock and adds every exception again,
  which the probe of section 2 shows to give the same timing as a single read after the estimates, but no check of
  the flow compares the two.
- The reference-register and lane-input figures of sections 2 and 4 were read with probe scripts that are not in the
  repository (the commands of section 4 are their core).
- build/views/README.txt of run 25 names commit 3ff7ea1 with local changes, the state of the build's clone when make
  views ran; the view stages' inputs were those of c3e4f76, and the views are not committed.
- Run 25 reused run 24's synthesis, placement and tree stage from a copy of its build. A build from an empty folder at
  c3e4f76 reruns those stages with the inputs of run 24, which built them from synthesis at 0486299, but no such build
  of c3e4f76 was made.

The items still open are listed in signoff/pending with their figures: the equivalence tool row, the rate mux phases,
the view models on long port nets and the VSS drop against the grid figure. The DRC deck draws 101 of 504 windows in
one run.

