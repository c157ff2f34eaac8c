===========================================================
Run 07: routed clean, whole sign-off, scan_shift ECO stopped
===========================================================

1. What ran
===========

The flow ran from RTL to the routed, filled and renamed database on a new machine, at commit 02a7da5 (tie fanout
repaired in placement, setup margin 30 ps), and the whole sign-off ran on the routed database with every group and
all three modes:

.. code-block:: text

   make final                      # with the scan_shift ECO round, see section 5
   make final ECO_MODES=           # final database = the routed one
   signoff run signoff/shispare_la.toml --record --out build/signoff_r07

The figures are in runs/signoff.csv and the picture is runs/07_routed.png.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - placement
     - tie fanout repaired: 128 TIEHI and 36 TIELO cells, one a load
   * - clock tree and repair
     - mode_a setup +30.6 ps, hold +6.8 ps; mode_b +101.7 ps, +8.0 ps; scan_shift hold +8.0 ps
   * - global route
     - no overflow; 657,990 um; setup +0.8 ps before repair, +30.4 ps after it; hold +8.0 ps
   * - detailed route
     - 2,728 s on 8 threads, no violation left
   * - sign-off figures
     - 50,020 synthesis cells, 11,277 um2 of standard cells, 532,687 um of signal wire, 104.07 mW at TT

A first try of a 20 ps hold margin after the tree stopped after 12,582 hold buffers (RSZ-0060), and the margin
went back to 8 ps.

2. Verdict
==========

.. code-block:: text

   SIGNOFF FAIL shispare_la (not signed off): 23 passed; failed: routing, slack; open: ir, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

routing and slack failed only on pending rows that no longer fail (the M2 spacing of run 06 and setup of mode_a at
SS), besides the misses below: routing is clean and setup is met in every mode and corner (+28.0 ps worst, mode_a
at SS). crossings passes 14 of 14 with scan_out listed. The rows are removed from signoff/pending.

3. Misses and their causes
==========================

.. code-block:: text

   fail hold/mode_a/FF: -0.002178 ns, u_up.u_tracker.x_data[105] to u_up.u_tracker.g_beat_stage[0].held[105]; 7 of 32546 endpoints miss
   fail hold/mode_b/FF: -0.002178 ns, the same path; 7 of 32546 endpoints miss
   fail hold/scan_shift/FF: -0.022234 ns, u_down_fifo.read_gray[0] to u_down_fifo.u_read_pointer_sync.meta[0]; 33 of 32846 endpoints miss
   fail output_hold/scan_shift/FF: -0.020542 ns, trace_up_data[15]; 83 of 172 endpoints miss
   fail output_hold/scan_shift/TT: -0.004763 ns, trace_up_data[1]; 7 of 172 endpoints miss
   fail drop/VDD: 2.8247 % (at most 2), 19.8 mV at u_up_fifo.u_storage.u_ram (234.49, 57.984)
   fail drop/VSS: 2.9801 % (at most 2), 20.9 mV at u_down_fifo.u_storage.u_ram (252.904, 57.6)
   fail slew/mode_a/TT (clocks): 65.356 ps (at most 60), u_counters.count[25][20] CLK; 5 of 15741 pins over
   fail slew/mode_a/SS (electrical): 7 pins over; worst u_apb_clock_mux.u_select/A2 0.6223 ns (at most 0.32)

The hold misses are those that the flow's 8 ps margin with estimated wires leaves, and the ECO round that repairs
them on the extracted database stopped in routing (section 5). The tie fanout repair cleared run 06's electrical
miss; what remains is the APB clock mux's select net (u_mode_invert to u_select), a clock-network net that
repair_design leaves alone, and it needs a buffer. The IR drop points are unchanged from run 06: the grid near the
trace FIFO macros beside the keep-out. The clock pin slew fell from 13 pins to 5.

4. Own checks
=============

Run on this database with `make TARGET` (logs under build/, not kept). The mode-switch bench on the final netlist
with SS and FF delays (`make mode-switch-netlist`, 55 minutes a corner) found no data error in either corner. It
failed its phase item: the shortest core_clk low phase was 437.43 ps at SS and 444.26 ps at FF, against 444.4 ps
(finding 13); the high phases, 451.47 and 444.64 ps, pass. The RTL run passed 12 of 12.

The other own checks on this database, each `make TARGET`: scan-sim (8 of 8 chains flushed on the final netlist),
scan-sim-fault, four-state, four-state-fault, mode-switch, mode-switch-credit, mode-switch-fault, check-bumps,
check-bumps-fault, clock-report-fault and layout-report-fault passed. clock-report failed on core_clk: at SS
361.7 to 465.4 ps (mode_a) and 364.5 to 466.0 ps (mode_b), skew 103.7 and 101.6 ps, against 350 and 80 ps; at TT
skew 81.8 ps (mode_a); at FF it passes (234.9 to 304.3 ps, skew 69.4 ps); trace_clk passes in every mode and corner
(163.8 to 176.6 ps at SS, skew 12.8 ps). These use estimated wires on the routed database.

The layout report passed on this database (utilization 53.91% at the floorplan and 58.3% routed, outline, keep-out
clear, 503 pins on their edges, 12 macros, no signal above M7, 15,707 scan flops and every other flop on a PLL
clock, SLVT 3.0% of 64,339 cells) after three fixes to the script. It had stopped twice on the routed database: first on a wire's box accessor (fixed in commit 498979a,
after which it printed utilization 53.9%, the outline, the keep-out, 503 pins on their edges and the 12 macros),
then in its top-layer test, whose wire decoder loop took the rule code for the end code and never ended; that loop
now reads the wire shape by shape as well. Its scan test then failed on the rate mux's flops, because it followed
the PLL clock nets through one buffer only; it now follows them through buffers and inverters of any depth.

5. ECO round
============

`make final` with ECO_MODES=scan_shift repaired the routed database on its extracted parasitics (4 slew buffers,
317 hold buffers for 307 endpoints) and routed 635 changed and 2,687 neighbour nets again. The detailed route
stopped with DRT-1231 on a flop that the round had not touched
(u_up.u_hold.g_buffer[0].g_row[7].row_data[11] SE); after the retry with a wider ring it ended its 64 iterations
at 4,164 violations (1,763 shorts, 1,387 end-of-line keep-out), on a database that had none. That database was not
used. The script now fails any round that leaves a violation, captures the router's log and destroys the wires of
each blocked cell's nets on a retry, and no round runs by default (commit 720b452).

A second round with the violation check (commit 720b452) stopped the same way, with DRT-1231 on the same SE pin,
and its retry, which destroyed the wires of the four pins' nets and of 2,278 more nets, again ended at 4,164
violations; the check failed the round, as it must, and the routed database stayed the final one. The retry had kept
the first ring's partial wires: it now routes every net of the stopped attempt again (commit 1b771d8). A third round with that retry
(`make final ECO_MODES=scan_shift` at commit 6bbfb35) stopped the same way and again ended at 4,164 violations,
and the check failed it. Since the count does not move when every net of the attempt is routed again, the cause
lies in the placement of the new cells rather than in leftover wires; it was not found in this run.
