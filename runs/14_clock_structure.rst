==========================================================================
Run 14: core_clk tree structures and rate mux cells at the tree stage
==========================================================================

1. Baseline on the extraction
=============================

The own clock report now reads the flow's extraction on the final database (commit 7791ef5). On run 13's final
database it gives the figures below, without the 5% OCV derate (make clock-report, run 13's build). run 13's record
quoted 364.5 to 447.3 ps and 82.8 ps, which were read with the SDC's derates kept; without them the same pins read
as listed here.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock, mode, corner
     - Extracted, final
     - Estimates, final
     - Estimates, tree stage
   * - core_clk, mode_a, SS
     - 347.2 to 426.0 ps, skew 78.9
     - 349.0 to 444.8 ps, skew 95.8
     - 361.9 to 467.6 ps, skew 105.6
   * - core_clk, mode_a, FF
     - 289.6 ps, skew 58.7
     - 308.0 ps, skew 78.3
     - 329.8 ps, skew 88.2
   * - core_clk, mode_b, SS
     - 349.4 to 428.2 ps, skew 78.9
     - 351.1 to 444.4 ps, skew 93.3
     - 467.3 ps, skew 103.1
   * - trace_clk, SS
     - 170.5 ps, skew 16.8
     - 175.9 ps, skew 13.9
     - 177.4 ps, skew 13.9

On this tree the tree-stage estimate reads the latest register 41.6 ps later and the skew 26.7 ps larger than the
extraction at SS (40.2 and 29.5 ps at FF). Specification 18.3 takes 40 ps and 25 ps as the margin for judging a tree
before routing. The extracted arrival at the rate mux output is 67.3 ps and at the trunk's end 179.4 ps at SS, so the
trunk of three BUFx24 stages costs 112 ps on the extraction.

2. Tree structures
==================

Three structures were built on one placement (run 12's, which run 13 repeats) with cts.tcl in a copy of the flow,
and read with the own clock report on the tree-stage database (placement estimates, SS and FF, mode_a). The trunk
had two BUFx24 stages in every probe but the baseline. Each probe took about a minute.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Structure
     - Settings
     - SS max / skew (ps)
     - FF max / skew (ps)
   * - Baseline: tree builder, gates behind their own trees, tap buffers (run 13)
     - CORE_TREE builder, three trunk stages
     - 467.6 / 105.6
     - 329.8 / 88.2
   * - A: whole tree placed by bisection, gates copied to leaf level, 16 top buffers on the trunk's end
     - leaves of 24, nodes of 10, top of 12 (probe s1a)
     - 548.4 / 230.4
     - 387.5 / 170.7
   * - A, four top buffers, gate groups 40 um across
     - leaves 24, gates 20 (820 copies), levels BUFx16f:8 and BUFx24:6 (s1d)
     - 410.8 / 92.3
     - 300.4 / 83.4
   * - B: placed upper levels and leaf drivers, tree builder below each leaf driver and gate copy
     - groups of 200 and 128 (99 copies), level BUFx24:8 (s2a)
     - 416.7 / 88.1
     - 300.8 / 66.1
   * - B, two placed levels
     - levels BUFx16f:4 and BUFx24:4 (s2c)
     - 425.6 / 88.8
     - 300.9 / 62.9
   * - C: tree builder over the ungated registers and gate copies at leaf level
     - gates 24, 40 um (820 copies) (s3a)
     - 511.4 / 158.8
     - 394.6 / 156.4

Structure A first failed on slew: sixteen top buffers on one net and gate copies driving registers tens of um
apart read 150 to 400 ps of slew at their inputs. Splitting gate groups by span as well as count and four top
buffers fixed that, at the cost of 820 gate copies. Structure C leaves 820 sinks of very different load to the
builder and gave the worst outlier. Structure B reads about as fast as A with a tenth of the gate copies and the
lowest skew at FF, so it was kept. signoff's equiv, rtl and structure groups passed on structure B's tree-stage
database (99 gate copies), and global route on it closed as run 13's did (mode_a setup +31.2 ps after repair,
3,176 hold buffers against 2,241).

With the rate mux change of section 3 the netlist and placement change. On the new placement structure B read
325.7 to 430.1 ps and 104.4 ps; two placed BUFx24 levels (6 and 4, 11 nodes) read 339.0 to 430.2 ps and 91.2 ps at
SS, 308.9 ps and 77.8 ps at FF, and are the flow's setting (commit e3fe376). A root of two halves read 467.3 ps, and
the whole tree of A read 411.9 ps and 98.9 ps. Merging gate groups of fewer than 8 registers into their neighbours
read 435.3 ps and 92.9 ps and was dropped.

The stage readings of structure B (latest register, SS, estimates) show where the budget of specification 18.3 is
missed: the trunk takes 61 ps (budget 50), the root to the top buffers 69 to 86 ps (45) and the top buffers to the
nodes 50 to 73 ps (45). Two of the root's loads stand about 119 um from it, and the slew at the top buffers' inputs
reaches 134 to 166 ps. With the 40 ps margin, the latest register at SS is expected at about 390 ps on the
extraction, against 426.0 ps on run 13's.

3. Rate mux cells
=================

Each core_clk edge from clk_a passes one rising and one falling transition, in the branch gate and in the join, and
the BUFx2_R driver that the bench's SDF puts on the port adds its own. The distortion is therefore the difference of
the stages' rise-fall differences. The fix makes the branch gate and the join one cell and takes the scan branch out
of the pair (commit e3fe376). OpenSTA with the kit's SS and FF Liberty on run 13's extracted loads reproduced run 13's
simulated phases to 0.01 ps (high phase 443.66 ps at SS and 442.81 ps at FF), and a sweep of port buffer, NAND2 size
and threshold and first trunk cell then gave the cells below. On the new netlist's tree-stage database (placement
estimates), with the same port driver and the enable arcs disabled:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Port buffer, branch gate = join
     - SS rise-fall difference (ps)
     - FF rise-fall difference (ps)
   * - BUFx2 L, NAND2xp5 L (kept)
     - -0.05
     - -0.27
   * - BUFx3 L, NAND2xp5 L
     - -0.15
     - -0.34
   * - BUFx2 R, NAND2xp5 L
     - +1.26
     - -0.01
   * - BUFx6f L, NAND2x1 SL with NAND3x1 R (run 13's cells)
     - -0.8 (extracted)
     - -1.6 on the estimate, -1.63 extracted

A negative difference shortens the high phase, which must be at least 444.4 ps of the 444.44 ps half period. The
kept cells are expected to leave the high phase about 0.2 ps short at FF; the netlist bench of the next full run
decides. The test clock mux ahead of branch B adds about 27 ps to every core_clk arrival in mode_b.

4. Review
=========

The revised specification sections 12.3 and 18.3 were read against the requirements and the probes above, and
findings 27 to 31 of the design review were entered from it: the budget does not fit the floorplan, gate copies
with one register are clocked early, the join's load differs from the gate's, mode_b's first stage carries the test
clock mux, and the rule for judging a tree before routing was undefined. The last was fixed in 18.3. The others stand
as open points with the figures above.

5. Not done
===========

No structure reached 350 ps at SS on estimates less the margin; each is judged on the extraction only after a full
run, and only the kept one is routed (run 15). The trunk's routed layers and widths were not read on a routed
database of the new tree. Per-net layer assignment of the upper tree nets was not tried.
