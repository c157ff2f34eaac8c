=================================================================
Run 09: trace tree balanced in the shift mode, slew and setup met
=================================================================

1. What ran
===========

The flow at commit cf49888 (the current one) ran in a fresh clone from the clock tree on, on run 08's synthesis,
scan, floorplan and placement, whose stage inputs had not changed (the stages' content stamps kept them), then the
whole sign-off run with every group in all three modes:

.. code-block:: text

   make final views                                     # cts onwards; earlier stages kept by their stamps
   signoff run signoff/shispare_la.toml                 # with run 08's pending rows at that commit
   signoff run signoff/shispare_la.toml --record        # again, with the rows below, to renew runs/signoff.csv

The changes since run 08 (commit cf49888):

- the tree step's relay buffers take their loads from the net (a flop name with escaped brackets had matched no
  pin, RSZ-3015, and such leaves got no relay);
- in scan_shift, 17 buffers on the trace mux's scan_clk input brought the trace registers' mean arrival at FF from
  191.4 ps to 330.4 ps, against 333.0 ps for all 15,715 registers;
- at global route, a design rule repair with 15% slew and 10% capacitance margin after hold repair, then hold again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - clock tree and repair
     - scan_shift hold -156.4 ps before repair (the APB to core bridge), +8.0 ps after with 369 hold buffers (769
       in run 08)
   * - global route, mode_a
     - setup -39.4 ps before repair (-101.8 in run 08), +28.5 ps after; hold +12.0 ps (1,988 buffers)
   * - global route, mode_b and scan_shift
     - hold +10.7 ps and +14.8 ps (403 and 86 buffers); no overflow
   * - detailed route
     - 3,571 s on 8 threads, beside the mode-switch netlist runs of run 08; no violation left
   * - sign-off figures
     - 11,498 um2 of standard cells, 535,630 um of signal wire, 104.37 mW at TT

The same timing script on the global route databases of runs 08 and 09 with estimated wires (mode_a, SS) read
-92.7 ps on trace_down_data[56] for run 08 and +19.0 ps for run 09.

2. Verdict
==========

.. code-block:: text

   SIGNOFF FAIL shispare_la (not signed off): 24 passed; failed: slack, electrical, record; open: ir, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults

That first run read run 08's pending rows and its runs/signoff.csv (from run 07, at that commit): slack and
electrical failed only on rows that no longer fail (hold in every mode, the shift mode's output hold, the slew
limit), and record on the hold figure against run 07's. Setup is met in every mode and corner (+30.2 ps worst,
mode_a at SS inside the block; trace data output setup +259.2 ps), hold in every mode and corner (+4.5 ps), and
the slew limit on every pin. The second run, with --record, is listed in section 5.

3. Misses and their causes
==========================

.. code-block:: text

   fail drop/VDD: 2.2016 % (at most 2), 15.4 mV at gate_tap_18 (109.836, 42.39)
   fail drop/VSS: 2.1347 % (at most 2), 14.9 mV at clkbuf_1_1_0_core_clk_trunk_net_29190 (109.566, 42.12)
   fail slew/mode_a/TT (clocks): 68.376 ps (at most 60), u_counters.count[25][20]$_SDFFCE_PN0P_/CLK; 6 of 15741 pins over

- IR drop: the worst points moved from the trace FIFO memories (run 07) to the end of the core_clk trunk, where the
  52 clock gate tap buffers and the first tree buffers stand together around (105 to 110, 42 to 44) um and switch
  every cycle. Run 08 passed with the same grid; what took this run over the limit was not analysed. Spreading
  the gate taps towards their gates (in run 08's database some stood 80 to 125 um from them) or a denser M5 and
  M6 at the trunk end are the next steps; neither was run.
- Clock pin slew: the relay for the counter flops' 30-sink APB leaf was inserted, but insert_buffer placed it
  beside its driver, 50 um from the sinks, not at the centroid that the script gives, so the long wire stayed
  (the far-leaf relays show the same placement). Setting each relay's location on the database after the
  insertion is the next step; it was not run.

4. Own checks
=============

On this database, each `make TARGET` in the clone: layout-report and scan-sim passed; clock-report failed on
core_clk at SS, 358.6 to 468.6 ps (mode_a) and 361.3 to 471.3 ps (mode_b) with 110.0 ps of skew, and passed it at
FF (233.6 to 293.3 ps, 59.8 ps); at TT the skew is 74.8 ps (it was 83.8 ps in run 08), within the 80 ps limit
there, but the insertion reaches 351.3 ps. trace_clk passes. The mode-switch bench on the final netlist (about an
hour a corner) was not run on this database; run 08's result stands in signoff/pending.

5. Recording run
================

The whole run again with --record, in the same clone with this commit's signoff/pending and run 08's
runs/signoff.csv copied in, wrote the figures now in runs/signoff.csv and ended:

.. code-block:: text

   SIGNOFF OPEN shispare_la (not signed off): 26 passed; open: ir, clocks; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Every check but ir and clocks passed, slack 66 of 66 and electrical 19 of 19 among them, and all that failed is on
the pending list (section 3). OPEN is not a sign-off.
