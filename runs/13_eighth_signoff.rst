=====================================================================
Run 13: make signoff from a clean checkout at the current flow
=====================================================================

1. What ran
===========

.. code-block:: text

   # fresh clone of 59e924e, build/ linked to an empty folder
   make signoff SIGNOFF_FLAGS=--record
   make picture-final

Commit 59e924e has the flow of c312871 (the threshold-swap rounds that do not turn back an earlier round's swap);
the commits after c312871 change records only. Run 12's ECO step applied that flow to a copy of run 12's build;
run 13 is the same flow rebuilt from nothing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - synthesis to post-tree repair
     - synth 222 s, place 159 s, tree 63 s, post-tree repair 142 + 82 + 85 s
   * - global route
     - 955 + 154 + 130 s; no overflow; mode_a setup +16.3 ps and hold +14.7 ps after repair (as in run 12)
   * - detailed route
     - 4,043 s on 8 threads, 0 violations; routed.odb is byte for byte the one of run 12 (cmp)
   * - threshold ECO
     - mode_a 60 swaps (127 s), scan_shift 9 swaps (96 s), hold 4.9 ps after each round in the flow's own timing
   * - views, sign-off, own checks
     - views 7 minutes, sign-off 1,155 s; own checks below
   * - make signoff
     - 209 minutes, exit status 2 (clock-report and mode-switch-netlist failed, as listed in signoff/pending)

Detailed route took 312 s longer than in run 12 with the same result: tree-stage probes (section 4) ran beside it
on 4 threads.

2. Verdict
==========

.. code-block:: text

   PASS  slack        66 of 66 items passed, 583 s
   PASS  drc          3 of 3 items passed, 918 s
           note: the deck ran on 101 of the die's 504 windows; --seed draws others
           note: 132302 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1031 s
   PASS  mutants      2 of 2 items passed, 345 s
           note: survivor 110 (control): rtl/packet_extractor.sv:249: u_core_reset_core.released stuck at 1 in
                 'if (rst) begin', in the logic of u_up.u_extractor.s3_valid
   SIGNOFF PASS shispare_la: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every group passed: lock, size, structure, design, bench, coverage, crossings, placement, equiv, mutants, grid, lvs,
electrical, parasitics, corners, slack, gatesim, power, macros, rtl, drc, ir, constrained, clocks, exceptions, sdc,
routing and goals. The figures line (setup +3.243 ps, hold +4.908 ps, 104.2 mW, cell area 11,472 um2, wire length
530,670 um, 99,085 timed endpoints) equals that of run 12's ECO step, and --record left runs/signoff.csv unchanged.
The layout picture of this run is byte for byte runs/12_routed.png (cmp), so no new picture is committed.

The DRC group runs the deck on a sample of 101 of 504 windows; the other windows of this layout were not checked
by this run. LVS traces metal and vias to the cells' pins (the kit has no LVS deck), with the SRAMs as black boxes.

3. Own checks
=============

From the same `make signoff`, on the final database and netlist (after the threshold swaps): check-bumps,
four-state, mode-switch, mode-switch-credit, scan-sim (8 of 8 chains, 1,963 or 1,964 flops each), layout-report
(53.91% at the floorplan, 58.8% in the final database; LVT 81.2%, RVT 15.7%, SLVT 3.0% of 66,082 cells) and every
fault target passed. clock-report failed on core_clk at SS and TT, with the figures of run 12:

.. code-block:: text

   FAIL  core_clk   mode_a     SS   13350    349.0    382.8    444.8     95.8   10 pins 384.0 to 399.7
   FAIL  core_clk   mode_a     TT   13350    270.5    300.7    355.2     84.8   10 pins 299.4 to 312.0
   PASS  core_clk   mode_a     FF   13350    229.7    258.0    308.0     78.3   10 pins 255.4 to 266.7
   FAIL  core_clk   mode_b     SS   13350    351.1    384.8    444.4     93.3   10 pins 386.1 to 401.7
   PASS  trace_clk  mode_a     SS     459    162.0    167.0    175.9     13.9   2 pins 181.5 to 188.3

mode-switch-netlist on run 13's final netlist (after the threshold swaps), SS and FF delays: 11 of 12 checks passed
at each corner, no data error in any of the three mode periods, and:

.. code-block:: text

   SS  FIGURE shortest_high_phase_ps 443.67   FIGURE shortest_low_phase_ps 445.23
   FF  FIGURE shortest_high_phase_ps 442.81   FIGURE shortest_low_phase_ps 446.09
   FAIL  shortest core_clk high phase 442.81 ps, at least 444.4 ps

The figures equal run 12's, read on the netlist before its swaps: the swaps leave the rate mux and clock trees as
they were.

4. Where the core_clk insertion delay goes
==========================================

Read on the tree stage's database of run 12 (build/flow/cts.odb; run 13's is byte for byte the same), with OpenSTA
at SS in mode_a and placement estimates for the wires, over the clock pins of the 13,342 core_clk flops (a short
script outside the repository that reads arrival_max_rise on each pin and walks the latest and earliest pins back
to the port). These figures read 25 to 31 ps later than the own clock
report on the final database (349.0 to 444.8 ps), which also uses placement estimates for the wires; so the target
of 350 ps stands at about 375 ps here. With the extracted parasitics of the final database (run 12's ECO step,
OpenSTA at SS, same script), the core_clk flops read 364.5 to 447.3 ps, 82.8 ps of skew: the own clock report reads
estimated wires, not the extraction, and that is a weakness of the report.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Point on the path (latest and earliest flop)
     - Arrival (ps)
     - Note
   * - rate mux output (u_rate_mux.u_join/Y)
     - 73.6
     - port buffer, NAND2 and NAND3 of the rate mux
   * - end of the trunk (three BUFx24, 128 um)
     - 197.5
     - 124 ps of trunk; the plan budgets about 120 ps from the port to the tree root in all
   * - earliest ungated flop
     - 380.0
     - seven tree stages below the trunk: a split buffer for the register tree, the root, four H-tree levels and a leaf
   * - latest ungated flop
     - 431.8
     -
   * - gated groups, means
     - 414.6 to 462.8
     - tree level, gate tap, ICGx3 (43 ps) and two to three levels of the gated tree
   * - latest flop (a capture row of the down tracker)
     - 469.6
     - the tap input reads 114.7 ps of slew from a BUFx16f that drives four taps across the core

The trunk's last buffer is placed at the centre of the flops (107.8, 93.7) um by the trunk step, and the tree
builder moves it to the centre of the flops' bounding box, (135.9, 94.1) um, when it builds the tree on the net that
buffer drives; the legalizer moved it 0.6 um at most. The trunk's second wire thus grew from 50 to 78 um.

Probes on run 12's placed database, each a copy of flow/cts.tcl of commit 59e924e with one change (the first three
through the CTS_OPTIONS and TRUNK_STAGES settings, the last two through an added resizing pass after the slow-leaf
pass; none was kept), run with 4 threads and measured the same way:

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Change
     - min (ps)
     - max (ps)
     - skew (ps)
   * - none (the flow as committed)
     - 380.0
     - 469.6
     - 89.6
   * - sink clusters of 50 within 80 um (in place of 30 within 60 um)
     - 378.6
     - 467.5
     - 88.9
   * - tree builder's -balance_levels
     - 380.0
     - 469.6
     - 89.6
   * - two trunk stages (0.0 1.0) in place of three
     - 379.5
     - 468.6
     - 89.1
   * - BUFx24 for every tree buffer whose buffer or gate loads read over 60 ps of slew (22 buffers)
     - 380.0
     - 473.0
     - 93.0
   * - the same over 40 ps (50 buffers)
     - 381.1
     - 482.1
     - 101.0

No setting of the tree builder moves the figures by more than 2 ps, and stronger buffers load the level above
them. Meeting 350 ps needs about 95 ps off the latest flop and 65 ps off the earliest, which means fewer stages:
a trunk that reaches the root in the plan's budget, a register tree without the split buffer and with fewer H-tree
levels near the leaves, and gated trees whose gates hang within one stage of the trunk's end. That is a rebuild of
the tree step, not a retune, and it was not started.

5. What comes next
==================

- A rebuilt core_clk tree step (section 4) for the 350 ps insertion target and 80 ps skew at SS and TT.
- The core_clk high phase at the rate mux output (finding 13): the limit of 444.4 ps leaves 0.04 ps of the half
  period of 444.44 ps, so the rise and fall delays from each PLL pin to the mux output would have to agree within
  0.04 ps at both corners.
- Global route's scan_shift hold repair still puts a delay cell on the mode_a setup path of trace_down_ready; the
  threshold-swap rounds recover it, with 3.2 ps left.
- The DRC windows that this run's sample left out.
- The own clock report reads placement estimates on the routed database; it should read the extracted
  parasitics (82.8 ps of skew at SS with them, against 95.8 ps estimated).
