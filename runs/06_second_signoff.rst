=====================================================
Run 06: second whole sign-off, on a fresh routed flow
=====================================================

1. What ran
===========

The flow ran from RTL to the routed, filled and renamed database at commit c92155e, with the ECO rounds left out,
and the whole sign-off ran on that database with every group and all three modes:

.. code-block:: text

   make final ECO_MODES=
   signoff run signoff/shispare_la.toml --record

The run's figures are in runs/signoff.csv (as recorded by this run) and the layout picture is runs/06_routed.png.
The databases lay under /var/cache and are gone; what is kept here is the tool's lines as they were read off its
report, and the figures below.

Flow figures, from the stage logs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - synthesis
     - 255 s (ABC 189 s), 50,020 cells
   * - floorplan
     - outline fixed at 271.30 x 171.18 um die; 53.9% utilization of the core less the keep-out
   * - placement
     - 53,796 cells, worst setup slack +31.4 ps (mode_a, SS, estimated wires)
   * - clock tree and repair
     - mode_a setup +12.0 ps, hold +6.8 ps; mode_b +101.7 ps, +8.0 ps; scan_shift hold +8.0 ps
   * - global route
     - no overflow (M2 32.9%, M3 about 30%); setup +5.7 ps, hold +8.0 ps
   * - detailed route
     - 55 minutes, one violation left (M2 spacing, net _11135_ to the keep-out obstruction at 202.385, 120.465)
   * - final
     - 64,184 cells with fill and taps

2. Verdict
==========

.. code-block:: text

   SIGNOFF FAIL: 21 passed; failed: rtl, crossings, routing, slack; open: ir, clocks, electrical

Passed: bench, design, coverage, mutants (30 of 30 and 19 of 20; the survivor is mutant 110), size, structure,
placement, equiv, grid, lvs, parasitics, corners, macros, gatesim (18 of 18), power (104.08 mW at TT),
constrained, exceptions, sdc, drc and goals.

3. Misses and their causes
==========================

**rtl**: every item passed; the check failed because signoff/pending still listed rtl:registers, which the naming
change of commit a7f44a1 had closed. The row is removed.

**crossings**: scan_out was an unlisted crossing. The last flop of each chain, which the layout stitches from any
domain, drives it. The configuration now lists it as a static crossing with that reason (commit a989cc9); it is
sampled only in scan_shift and false-pathed in the functional modes.

**routing**: one M2 spacing violation between net _11135_ and the keep-out obstruction at (202.385, 120.465),
which the detailed router left after its last iteration.

**slack**:

.. code-block:: text

   setup/mode_a/SS       -23.7 ps, 1 endpoint, u_up.u_tracker.bank_select5[3] to difference_group[1]
   hold/mode_a/FF        -4.1 ps, 8 endpoints, extractor s2_data to s3_data
   hold/mode_b/FF        -4.1 ps, 8 endpoints, the same paths
   hold/scan_shift/FF    -13.9 ps, 27 endpoints, u_apb.bridge_wdata to core_wdata
   output_hold/scan_shift/FF  -11.9 ps, 51 of 172 endpoints

The flow's own figures at global route were setup +5.7 ps and hold +8.0 ps with margins of 10 and 8 ps, so
sign-off's extracted timing read setup 29 ps and hold up to 22 ps worse. The next run raises the margins to 30 and
20 ps and repairs scan_shift again after routing.

**ir** (open):

.. code-block:: text

   drop/VDD   2.82% (at most 2) at the up trace FIFO macro (234.49, 57.98)
   drop/VSS   2.98% (at most 2) at the down trace FIFO macro

Sign-off counts each FIFO macro at its Liberty power plus the specification's per-macro figure, 7.35 mW per FIFO
macro, and the worst points sit on those macros beside the keep-out.

**clocks** (open): clock pin slew at TT 68.98 ps (at most 60) at u_counters.count[1][30] CLK, 13 of 15,741 pins
(run 05: 74.9 ps on 39).

**electrical** (open): 2.69 ns transition at u_up.u_extractor.s2_first[5] D. Its D is a constant from one TIELO
cell that drives about 36 loads; the next run repairs tie fanout in placement.

4. Own checks
=============

Run on this database, each a make target (`make TARGET`): scan-sim, scan-sim-fault, four-state,
four-state-fault, mode-switch, mode-switch-credit, mode-switch-fault and check-bumps passed. clock-report failed:
core_clk insertion at SS 361.7 to 465.4 ps (at most 350) and skew 103.7 ps (at most 80) with estimated wires; FF
passed; trace_clk 163.8 to 176.6 ps, skew 12.8 ps. layout-report crashed on the routed database (the script read a
signal wire's box through an accessor that returns no Tcl value on a routed net), after it had printed utilization
53.91% and SLVT share 3.0%: that is a failure of the project's own script, listed in signoff/pending.

The mode-switch bench on the final netlist with SS and FF delays was started on this database and did not finish
before the machine was replaced; no result exists from it. On the run 04 netlist it had shown no data error and a
low phase of 437.23 ps at SS and 444.27 ps at FF against 444.4 ps (finding 13).

5. ECO round
============

The scan_shift ECO round (flow/eco.tcl) ran twice on this database. The first attempt's detailed route stopped
after about an hour with DRT-1231 (no access point for u_down.u_hold row_data[59] SE and a shadow channel
channel_data[65] SI). The script then gained padding for new cells, rerouting of the router's violations and a
wider reroute ring on a stop (commit b9286e6). The second attempt (268 new cells, 533 changed and 2,421 neighbour
nets) was killed when the machine ran out of memory, at 29 GB, because other jobs ran beside it. No ECO database
exists from this run.
