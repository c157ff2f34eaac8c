=============================
Shispare-LA integration notes
=============================

1. Slice
========

Shispare-LA is one slice of the link protocol analyzer, and the analyzer die places four slices, one on each x4 link.
A slice takes the lanes of both directions of its link at its west edge, delivers trace records on two valid/ready
ports at its east edge and is controlled over APB3 at its south edge, where the scan ports also lie. It is one flat
hard block, shispare_la, on ASAP7, with 12 SRAM macros and its own power grid up to M9. The behaviour at its ports is
given in Shispare-LA interface, called the interface specification here, and the rules behind it in Shispare-LA
specification, called the specification.

Limits quoted here are those of the specification. Measured figures come from run 25, the latest run of the flow,
unless a table or paragraph names another source. Run 25 is release 1.5, and release 1.4 was run 22. Run 25 has the
RTL of commit a11cd99, unchanged from release 1.4, and the flow of commit c3e4f76. It was built on the synthesis,
placement and tree-stage databases of run 24, which that commit leaves unchanged, and every stage from the repair
after the tree on ran again. Where the box of a clock gate's register group overlaps a macro, the tree stage cuts the
group at the widest gap between its registers, and it places every clock gate and gate copy at the centre of the pins
that it drives. It moves each scan lockup latch to the leaf that brings its falling edge nearest the mean arrival of
the ungated registers, and only to a leaf whose driver stands within 50 um of the latch. The repair sessions after
the tree and at global route read the SDC again once their parasitic estimates are in place (flow/repair_sdc.tcl), so
the reference register of the port budgets is picked on arrivals with wires (section 5). The hold round by same-width
swaps is off by default since commit 2ad4813, and the final database was finished without it. Commit e607626 has
since moved the ECO rounds that route again (eco.tcl and eco_swap.tcl) out of the flow into eco/, and the threshold
rounds (flow/eco_vt.tcl) remain in the flow. make final timing-final, make views and make picture-final built run 25,
and the sign-off command (signoff run signoff/shispare_la.toml --record) ran at commit 945f02e on that build. The
repair, routing and ECO stages of run 25 are new, and no figure of the final database of an earlier run holds for it.

The sign-off command ended in SIGNOFF OPEN on run 25. It passed 27 groups and left only the equivalence proof open,
on its tool row. The equivalence proof leaves the next states of the two CRC verdict registers
(u_down.u_crc.verdict_pass and u_up.u_crc.verdict_pass) undecided and proves the other 19,056 of 19,058 registers and
every output, clock, reset and macro input. signoff/pending lists it as a fault of the tool, and make check-cones of
run 25, which passed, stands in for it by comparing both cones of the final netlist with those after synthesis. The
slack group passes in every mode and corner. Hold at FF leaves 4.262 ps in every mode, on the internal path from
u_up.u_tracker.u_channel.g_capture[1].captured[88] to the SI pin of g_capture[3].captured[97], and setup leaves
49.4 ps in mode_a at SS. The lane inputs, on which run 24 missed hold at FF, leave 9.20 ps in mode_a and 9.25 ps in
mode_b (section 5). The clock group passes all 27 items. The worst register clock pin slew is 43.0 ps at TT
(u_counters.u_gray_sync.meta[17]) against 60 ps, and the worst data pin slew is 294.5 ps at SS against 320 ps.
core_clk meets its insertion delay and skew limits in both modes at SS and FF (section 3.2). Not every target of the
specification is met. The core_clk low phase on the final netlist of run 25 is short of its limit (section 3.3), and
make check-views of run 25 fails on the view models (section 8). The targets that are still missed are listed in
section 9.

The outline of the slice is listed below from the final database of run 25 (build/flow/final.odb) and its LEF view, in
die coordinates, which are those of the LEF view, with the origin at the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 28 22 22 28

   * - Item
     - x (um)
     - y (um)
     - Size
   * - Die
     - 0 to 271.296
     - 0 to 171.180
     - 271.296 x 171.180 um (46,440 um2)
   * - Core
     - 2.160 to 269.136
     - 2.160 to 169.020
     - 266.976 x 166.860 um
   * - Trace-clock PLL keep-out
     - 202.392 to 271.296
     - 113.535 to 171.180
     - 68.904 x 57.645 um
   * - West ports
     - At the edge
     - 4.140 to 167.004
     - 267 ports on M4
   * - East ports
     - At the edge
     - 6.156 to 110.220
     - 134 ports on M4
   * - South ports
     - 6.156 to 82.140
     - At the edge
     - 102 ports on M5
   * - North edge
     -
     -
     - No port

2. Placement
============

2.1 Edges
---------

The west edge faces the PHY of the slice's link, the east edge faces the capture fabric and the south edge faces the
control fabric and the tester. The north edge carries no port and is the only edge that can abut another block. The
slice routes its signals on M2 to M7 and carries only power on M8 and M9. Its LEF view obstructs only the shapes that
the slice uses, and a router sees free tracks over it on M5, M7 and M9. Sign-off checked the slice with nothing above
it, so the chip must route no signal across a slice and reaches each port from outside its edge.

2.2 Trace-clock PLL keep-out
----------------------------

The north-east corner of the slice is kept free for the trace-clock PLL. The corner is a placement blockage and an
obstruction on every layer up to M9, and the slice has no cell, power shape or signal wire there. The bumps of its
array that fall over the corner are left to the PLL. The LEF view is a rectangle that obstructs the keep-out on every
layer. The PLL therefore overlaps the slice's outline, and the chip floorplan must allow that overlap. The keep-out
touches the north and east edges of the die, and the PLL is reached from outside the slice. The trace_clk port lies on
the east edge at y 56.220 um, 57.3 um below the keep-out.

2.3 Supply pins and bumps
-------------------------

The supply pins of the slice are M9 straps, listed below from the LEF view of run 25 (build/views/shispare_la.lef).

.. list-table::
   :header-rows: 1
   :widths: 10 20 36 34

   * - Net
     - Straps
     - Strap centres, x (um)
     - Extent, y (um)
   * - VDD
     - 11, 1.6 um wide
     - 16.898 + 25k, k = 0 to 10
     - 2.151 to 169.029 (8 straps), 2.151 to 112.535 below the keep-out (3 straps)
   * - VSS
     - 11, 1.6 um wide
     - 4.398 + 25k, k = 0 to 10
     - 2.151 to 169.029 (8 straps), 2.151 to 112.535 below the keep-out (3 straps)

The grid is fed from bumps at a 50 um pitch for each rail with 16 um pads, VSS offset from VDD by half a pitch in x
and y, and the array centred on the die. Every pad covers an M9 strap of its own net 6.25 um from its centre, east of
the centre for VDD and west of it for VSS. Sign-off feeds each bump as points 2 um apart along that strap under the
pad (signoff/shispare_la.bumps.toml, generated from the floorplan by flow/bumps.tcl). Its 190 VDD and 126 VSS points
all lie on the centre lines of the M9 straps of run 25's LEF view. make check-bumps of run 25 passed, with the file
generated again from the floorplan equal to the committed one. The bump centres are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 24 24 14 28

   * - Net
     - x (um)
     - y (um)
     - Bumps
     - Over the keep-out, left to the PLL
   * - VDD
     - 10.648 + 50i, i = 0 to 5
     - 10.590 + 50j, j = 0 to 3
     - 22 of 24
     - (210.648, 160.590), (260.648, 160.590)
   * - VSS
     - 35.648 + 50i, i = 0 to 4
     - 35.590 + 50j, j = 0 to 2
     - 14 of 15
     - (235.648, 135.590)

The two VDD bumps at y 110.590 nearest the keep-out reach only the part of their strap below it. The chip's bump map
must keep these positions relative to the slice (specification, section 17.4), because sign-off checked the grid and
its IR drop (section 6) with them.

2.4 Four slices
---------------

Every slice takes its lanes from the west and sends its records east, and the four slices stand in one column with
their west edges on one line facing the PHY. The bump pitch of 50 um divides neither the height (171.180 um) nor the
width (271.296 um) of a slice. Slices that abut put their bump arrays out of step with a uniform chip bump array. The
two arrangements that the slice allows are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Arrangement
     - Orientation and pitch
     - South ports
     - Bumps and keep-outs
   * - Column at 200 um
     - Every slice R0, one slice every 200 um, which leaves 28.820 um between the north edge of one slice and the
       south edge of the next
     - Each slice's APB and scan ports face the channel above the slice below it
     - Every slice sits on one uniform 50 um chip array. Each keep-out stands alone at its slice's north-east
       corner.
   * - Mirrored pairs
     - A slice in R0 with a slice in MX above it, their north edges abutted, and a channel between the two pairs
     - The south edges of a pair face outwards, and the channel between the pairs serves two slices
     - The MX slice's array is 21.180 um out of step with that of the R0 slice, and the chip bump map must follow
       each slice. The two keep-outs of a pair join into one region of 68.904 x 115.290 um at the east edge.

MX keeps the bump pattern of a slice and the x positions of its straps, but it reverses the order of the west and east
ports. The down lanes of a mirrored slice arrive in its south half. Sign-off covers one slice alone. No arrangement
has been checked at chip level, neither DRC across a shared edge nor IR drop with a neighbour's load.

3. Clocks
=========

3.1 Clock ports
---------------

The clock ports are listed below. The uncertainty is the allowance with which the slice was timed, and the jitter of
each clock must fit inside it. The capacitance is that of the SS Liberty views of run 25, which lump the port net and
the pins on it into one pin capacitance and give the same figure in mode_a, mode_b and scan_shift. The port buffer of
clk_a and clk_b is read from the final netlist of run 25.

.. list-table::
   :header-rows: 1
   :widths: 12 8 18 18 20 24

   * - Port
     - Edge
     - Source
     - Frequency
     - Setup / hold uncertainty
     - Load
   * - clk_a
     - West
     - PHY PLL A
     - 1.125 GHz (888.9 ps)
     - 27 / 8 ps
     - BUFx2_ASAP7_75t_SL, 0.77 fF
   * - clk_b
     - West
     - PHY PLL B
     - 750 MHz (1,333.3 ps)
     - 40 / 8 ps
     - BUFx2_ASAP7_75t_SL, 0.80 fF
   * - trace_clk
     - East
     - Capture fabric
     - 1.0 GHz
     - 30 / 8 ps
     - 0.84 fF
   * - apb_clk
     - South
     - Control fabric
     - 100 MHz
     - 100 / 8 ps
     - 0.75 fF
   * - scan_clk
     - South
     - Tester
     - 200 MHz, scan_shift only
     - 100 / 8 ps
     - 1.46 fF

clk_a and clk_b are asynchronous to each other, and trace_clk and apb_clk are asynchronous to both and to each other.
core_clk is formed inside the slice by the rate mux from clk_a in mode A and from clk_b in mode B. Both PLL clocks
must run during power-on and from a RATE write until RATE_STATUS shows the new branch alone, because each mux branch
changes its enable only on its own clock.

3.2 Insertion delay
-------------------

Insertion delay is counted from the clock port to the register clock pins, with nominal cell delays and the extracted
parasitics of the final database. The figures at SS are listed below from make clock-report of run 25. The limits are
350 ps of insertion delay and 80 ps of skew on core_clk in both modes and on trace_clk.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 12 12 12 14

   * - Port
     - Clock
     - Mode
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - clk_a
     - core_clk
     - mode_a
     - 13,352
     - 281.9
     - 316.5
     - 342.5
     - 60.6
   * - clk_b
     - core_clk
     - mode_b
     - 13,352
     - 281.3
     - 315.9
     - 341.9
     - 60.6
   * - clk_a
     - clk_a
     - mode_a
     - 13
     - 65.8
     - 66.6
     - 68.1
     - 2.2
   * - clk_b
     - clk_b
     - mode_a
     - 13
     - 64.9
     - 66.2
     - 67.1
     - 2.2
   * - trace_clk
     - trace_clk
     - mode_a
     - 459
     - 150.2
     - 156.4
     - 166.2
     - 15.9
   * - apb_clk
     - apb_clk
     - mode_a
     - 1,916
     - 258.7
     - 290.8
     - 348.3
     - 89.6
   * - scan_clk
     - scan_clk
     - scan_shift
     - 15,727
     - 296.2
     - 434.3
     - 485.6
     - 189.3

The same report at FF is listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 12 12 12 14

   * - Port
     - Clock
     - Mode
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - clk_a
     - core_clk
     - mode_a
     - 13,352
     - 194.4
     - 224.1
     - 248.4
     - 54.0
   * - clk_b
     - core_clk
     - mode_b
     - 13,352
     - 193.9
     - 223.6
     - 247.9
     - 54.0
   * - trace_clk
     - trace_clk
     - mode_a
     - 459
     - 87.6
     - 94.1
     - 102.3
     - 14.6
   * - apb_clk
     - apb_clk
     - mode_a
     - 1,916
     - 164.1
     - 187.0
     - 244.2
     - 80.0
   * - scan_clk
     - scan_clk
     - scan_shift
     - 15,727
     - 185.5
     - 294.8
     - 332.0
     - 146.5

The 13 registers on clk_a and on clk_b are the flops of that branch of the rate mux, with its power-on synchronizer
and hold counter. At TT, core_clk reads 224.7 to 279.9 ps with 55.2 ps of skew in mode_a.

The rate mux has a NAND3x2_ASAP7_75t_SL branch gate for each of clk_a, clk_b and scan_clk, with the clock on pin C,
and a NAND3x2_ASAP7_75t_SL join of the three gate outputs (specification, section 12.3). The enable of each PLL branch
drives pins A and B of its gate through a BUFx4f_ASAP7_75t_SL placed beside the gate. test_mode opens the scan_clk
gate and holds both PLL gates off, so no test clock mux lies on either PLL branch, and clk_b passes the same two
stages as clk_a. The rate mux output is reached 56.5 ps after the clk_a port at SS (55.9 ps after clk_b in mode_b),
through the BUFx2_ASAP7_75t_SL port buffer, the branch gate and the join, and the end of the core_clk trunk 142.7 ps
after the clk_a port. The ten macro clock pins on core_clk are clocked at 302.8 to 348.4 ps at SS in mode_a and are
left out of the skew figure.

core_clk meets both limits in both modes at SS and FF, and make clock-report of run 25 passes. The core_clk arrival at
every register clock pin of run 25's final database (make clock-arrivals) places the latest flops of mode_a on the
ungated leaf core_clk_leaf_50 (342.5 ps, u_up.u_credit.g_vc[1].second_consume and its neighbours) and the earliest on
the ungated leaf core_clk_leaf_18 (281.9 ps). The latest register behind a clock gate is reached at 330.2 ps, on the
gate copy u_down.u_tracker.u_channel.g_capture[0].u_read_gate.u_cell_copy124. The tree stage, which run 25 takes over
from run 24, moved 233 clock gates to the centre of their loads, by 2.0 um on average. The scan lockup latches, which
the report times on their falling edge less half a period, read 318.2 to 333.5 ps in mode_a and 320.2 to 335.4 ps in
mode_b, inside the range of the flops. Each latch hangs on a leaf whose driver stands 23.1 to 48.3 um from it (log of
that tree stage), and every latch clock pin stays below the worst clock pin slew of 43.0 ps at TT, which is that of a
flop (section 1).
A chip clock tree must be balanced from these figures and not from the Liberty view (section 8).

3.3 Rate mux duty cycle
-----------------------

Every core_clk edge passes one rising and one falling transition in the rate mux, where the clk_a branch gate and the
join are the same cell so that their rise-fall differences offset. No core_clk high or low phase at the rate mux
output may be shorter than half a clk_a period (444.4 ps). The phases of steady mode A are listed below, with ideal
50% PLL clocks. The RTL row is from make mode-switch of run 25. The SS and FF rows are from make mode-switch-netlist of
run 25, which ran with delays on a copy of run 25's final netlist and extraction.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Delays
     - High phase (ps)
     - Low phase (ps)
     - High phase less half a period (ps)
   * - None (RTL)
     - 444.45
     - 444.45
     - 0
   * - SS
     - 444.67
     - 444.23
     - +0.22
   * - FF
     - 444.56
     - 444.34
     - +0.11

On the RTL no phase is shorter than 444.45 ps in steady mode A, at power-on or in either switch, and none is shorter
than 666.65 ps in steady mode B.

The low phase is 0.17 ps short of the limit at SS and 0.06 ps short at FF, in every cycle of steady mode A, so make
mode-switch-netlist of run 25 fails at both corners. Power-on and the two switches add no shorter phase at either
corner, and every data check passes. In mode B the phases of run 25 are 669.45 and 663.85 ps at SS and 667.85 and
665.45 ps at FF, far above the limit.

A duty-cycle error of the PLL clock at the clk_a or clk_b port adds to these figures one for one, and the rule is
already missed with ideal clocks (section 9). The
register clock pins have ample margin, because sign-off's minimum pulse width check passed with 379.6 ps of slack in
mode_a at SS in run 25.

3.4 Rate change
---------------

The rate is changed with the link idle, in the steps below. RATE and RATE_STATUS are APB-domain registers at 0x004 and
0x008 (interface specification, section 6.2).

#. Stop the traffic on both directions of the link, with every lane valid low.
#. Keep clk_a and clk_b running.
#. Write RATE with 0 for mode A or 1 for mode B.
#. Read RATE_STATUS until it shows only the new branch enabled, 0x1 for mode A or 0x2 for mode B.
#. Start the traffic at the new lane rate.

During the change core_clk stays low for a few cycles of each PLL clock. The times measured by make mode-switch of
run 25 on the RTL and by make mode-switch-netlist on the final netlist of run 25 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Change
     - RATE write to RATE_STATUS showing the new branch alone
     - core_clk low, RTL
     - core_clk low, final netlist of run 25 at SS and FF
   * - A to B
     - 61.0 ns
     - 3.41 ns
     - 3.853 ns and 3.853 ns
   * - B to A
     - 61.0 ns
     - 2.66 ns
     - 2.658 ns and 2.660 ns

A RATE write while a change is in progress is followed through the synchronizers without a short phase. Beats that
arrive during a change are lost or corrupted, and the interface specification (section 7) gives how the pipeline
reports them and recovers.

4. Resets
=========

Each domain has an active-low reset pin that is asynchronous at the pin. It is synchronized by two flops in every
domain that uses it and acts synchronously there, and the clocks of those domains must run while it is held low. A
reset pin is held low for at least 100 ns, at power-on and at any other time. The pins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 34 42

   * - Pin
     - Edge
     - Synchronized into
     - Port access at the end of the reset
   * - core_rst_n
     - West
     - core_clk, trace_clk, apb_clk
     - Lane beats are taken again within 4 core_clk cycles. A core-register access whose setup phase falls within
       3 apb_clk cycles may end with PSLVERR.
   * - trace_rst_n
     - East
     - trace_clk, core_clk
     - Trace valid stays low until the FIFO holds a record written after both sides left reset
   * - apb_rst_n
     - South
     - apb_clk, core_clk
     - An APB access that begins during the reset waits with apb_ready low and completes once the reset ends. After
       a power-on it also waits through the one apb_clk cycle by which the power-on term can outlast the APB reset.

At power-on, core_rst_n and apb_rst_n are held low together for at least 100 ns with clk_a, clk_b and apb_clk running.
The power-on term is one apb_clk register, set once apb_clk has sampled both resets asserted, 3 or 4 apb_clk edges
after the pins fall. It resets RATE to mode A and selects clk_a in both branches of the rate mux, so core_clk runs
from clk_a within 50 ns of the fall while the core is reset. Two resets that overlap by any amount take the power-on
in RATE and both branches, or in none of them. After the release each branch keeps the clk_a selection for 63 of its
own cycles (56 ns on clk_a, 84 ns on clk_b), and RATE_STATUS then reads 0x1. The four-state simulation (make
four-state of run 25) holds all three pins low together for 100 ns with every clock running and releases them
together. core_clk first rises from a known 0 at 31.7 ns, and no control output is unknown after the release.

A reset of one domain alone never stops or switches core_clk, and the rate survives it. Its effect at every port and
crossing is given in the specification, section 13.3.

5. Port budgets
===============

The port budgets as the slice was timed in run 25 are listed below, from constraints/mode_a.sdc, mode_b.sdc,
functional.sdc and scan_shift.sdc of commit c3e4f76, unchanged since commit 0486299. Each external delay counts from
the clock arrival at a reference register, which is the register of the slice nearest the mean clock arrival of all
registers on that clock at the moment the SDC is read. Every minimum delay is 0. Every input is driven by
BUFx2_ASAP7_75t_R and every output drives 10 fF. The time left inside the slice is that of the specification,
section 18.5.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 18 24

   * - Ports
     - Mode
     - Clock
     - External delay, max
     - Left inside the slice
   * - up_lane_*, down_lane_*, in
     - mode_a
     - core_clk
     - 356.0 ps
     - 482 ps
   * - up_lane_*, down_lane_*, in
     - mode_b
     - core_clk
     - 533.3 ps
     - 724 ps
   * - trace_up_ready, trace_down_ready, in
     - mode_a, mode_b
     - trace_clk
     - 500.0 ps
     - 448 ps
   * - trace_up_*, trace_down_* data and valid, out
     - mode_a, mode_b
     - trace_clk
     - 500.0 ps
     - 448 ps
   * - apb_*, in and out
     - mode_a, mode_b
     - apb_clk
     - 4,500 ps
     - 5,140 ps
   * - Every input but the clocks, test_mode and scan_en, and every output
     - scan_shift
     - scan_clk
     - 2,000 ps
     - 2,760 ps

The budgets assume that the chip delivers the clock edge to the register outside at the same time as the slice's
reference register sees it. The reference register is picked each time the SDC is read, so it depends on the corner
and on the parasitics in place. Up to run 24 the repair sessions after the tree and at global route picked it on
arrivals without wires, and the extracted layout then missed hold at FF on a lane input. From run 25 on they read the
SDC again after their parasitic estimates. The reference registers that sign-off picked on run 25 with the extracted
parasitics are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 35 35

   * - Clock
     - Mode
     - Reference register at SS
     - Reference register at FF
   * - core_clk
     - mode_a
     - u_down.u_hold.g_buffer[1].g_row[4].row_data[103]
     - u_up.u_hold.g_buffer[1].g_row[4].row_data[28]
   * - core_clk
     - mode_b
     - u_up.u_destripe.lane_data_reg[117]
     - u_up.u_hold.g_buffer[1].g_row[1].row_data[0]
   * - trace_clk
     - mode_a, mode_b
     - u_up_fifo.prefetch_data[36]
     - u_up_fifo.capture_data[47]
   * - apb_clk
     - mode_a, mode_b
     - u_counters.count[11][29]
     - u_counters.snapshot[37][1]
   * - scan_clk
     - scan_shift
     - u_down.u_tracker.u_channel.g_channel[0].channel_data[48]
     - u_down.u_tracker.slot_lap[79]

The mean register arrivals of run 25, read by sign-off with the extracted parasitics, are listed below together with
the port register farthest from the mean at SS. They are means over the port registers alone, so they differ from the
means over every register in section 3.2.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 16 16 22

   * - Clock
     - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Farthest port register at SS
   * - core_clk
     - mode_a
     - 306.9
     - 248.5
     - 218.3
     - 19.5 ps from the mean
   * - core_clk
     - mode_b
     - 306.2
     - 247.9
     - 217.7
     - 19.5 ps from the mean
   * - trace_clk
     - mode_a, mode_b
     - 151.9
     - 112.9
     - 91.8
     - 7.3 ps from the mean
   * - apb_clk
     - mode_a, mode_b
     - 284.5
     - 219.2
     - 183.3
     - 42.2 ps from the mean
   * - scan_clk
     - scan_shift
     - 423.0
     - 335.5
     - 288.0
     - 116.4 ps from the mean

The boundary SDC views of run 25 (section 8) resolve every budget against the clock port. Each adds the clock arrival
at the reference register to an input delay and takes it from an output delay, the late arrival for a maximum delay
and the early arrival for a minimum delay, read with the extracted parasitics and the 5% derate. The arrivals so added
are listed below from those files. They are the arrivals at one register with the derate, not the means above. The
lane input delay of 356.0 ps in mode_a thus reads 688.9 ps (max) and 280.9 ps (min) against clk_a in
shispare_la_SS_mode_a.sdc.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 19 19 18

   * - Clock
     - Mode
     - Against
     - SS, late / early (ps)
     - TT, late / early (ps)
     - FF, late / early (ps)
   * - core_clk
     - mode_a
     - clk_a
     - 332.9 / 280.9
     - 268.7 / 228.4
     - 235.8 / 200.7
   * - core_clk
     - mode_b
     - clk_b
     - 331.8 / 280.6
     - 268.1 / 227.7
     - 235.2 / 200.3
   * - trace_clk
     - mode_a, mode_b
     - trace_clk
     - 164.2 / 139.5
     - 121.9 / 103.9
     - 98.8 / 84.8
   * - apb_clk
     - mode_a, mode_b
     - apb_clk
     - 305.3 / 263.8
     - 235.2 / 203.1
     - 196.3 / 170.3
   * - scan_clk
     - scan_shift
     - scan_clk
     - 444.5 / 382.6
     - 350.7 / 303.0
     - 300.0 / 259.7

The port slack of run 25 is listed below. The sign-off figures are those of the sign-off report. The flat figures are
those of the flow's final timing, which times the final database with its extracted parasitics (flow/timing.tcl,
reports in build/flow/final_timing/reports) and lists the five worst paths of each clock group, or, where a port is
not among them, those of the flat session of make check-views on the same database. The model figures come from the
model session of make check-views, which reads the SS Liberty view of the mode, its boundary SDC and the kit's INVBUF
library, and nothing else. The worst setup path of the slice at SS in mode_a lies inside it (49.4 ps, in sign-off and
in the flat timing, from u_down.u_credit.return_count[0] to u_down.u_credit.available[42]), and the worst port path
starts at trace_down_ready.

.. list-table::
   :header-rows: 1
   :widths: 26 10 18 14 32

   * - Ports
     - Check
     - Modes and corner
     - Slack (ps)
     - Source
   * - trace_down_ready, in
     - Setup
     - mode_a, mode_b, SS
     - 86.5
     - Sign-off and flat timing in both modes, trace_down_ready to the u_down_fifo.prefetch_data[62] prefetch
       register
   * - trace_down_ready, in
     - Setup
     - mode_a, mode_b, SS
     - 105.3
     - SS model of run 25
   * - trace_up_ready, in
     - Setup
     - mode_a, mode_b, SS
     - 96.4
     - Sign-off and flat session of make check-views, trace_up_ready to the trace_up_data[28] output register
   * - trace_up_ready, in
     - Setup
     - mode_a, mode_b, SS
     - 119.2
     - SS model of run 25
   * - trace_up_*, trace_down_* data and valid, out
     - Setup
     - mode_a, mode_b, SS
     - 219.8
     - Sign-off, at trace_down_data[60]
   * - trace_up_*, trace_down_* data and valid, out
     - Hold
     - mode_a, mode_b, FF
     - 52.8
     - Sign-off, at trace_up_data[31]
   * - up_lane_*, down_lane_*, in
     - Hold
     - mode_a, mode_b, FF
     - 9.2
     - Sign-off and flat timing, at up_lane_data[12] (9.20 ps in mode_a, 9.25 ps in mode_b). The next lane input,
       down_lane_data[14], leaves 12.1 ps in both modes in sign-off and in the flat session of make check-views.

The trace ready budget of 500 ps leaves 86.5 ps in run 25, on the path from trace_down_ready to the
u_down_fifo.prefetch_data[62] prefetch register. The model reads 18.8 ps more on trace_down_ready and 22.9 ps more on
trace_up_ready, because its check arcs take no derate (section 8), so the flat and sign-off figures are the ones to
budget with. With the minimum input delay of 0 the lane inputs keep 9.20 ps of hold margin at FF in mode_a and
9.25 ps in mode_b, at up_lane_data[12], where run 24 missed by 1.011 ps on up_lane_data[1]. Lane data from the chip
must not change before the clock edge reaches the reference register, and the budget stays as specified.

The other ports are constrained as follows. core_rst_n, trace_rst_n and apb_rst_n are asynchronous and bounded by a
maximum delay of 888.9 ps to their synchronizers, with no hold check. In mode_a and mode_b the constraints hold
test_mode, scan_en, scan_clk and scan_in at 0, and the chip must hold them there outside test. scan_out is not timed
outside scan_shift.

6. Power and IR drop
====================

The IR drop limit is a static drop of 2% per rail. The slice is one level fed directly from its bumps and takes the
whole 2%, which at the SS supply of 0.63 V is 12.6 mV per rail (specification, section 17.5). Because the drops of the
levels add, the drop of the package, the bumps and any chip grid above the bump points is not inside this budget. The
drop measured by sign-off in run 25 is listed below. It is static, with the TT power of the workload run in mode_a
(111.7 mW) at 0.7 V and ideal supplies at the 190 VDD and 126 VSS feed points.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 16 44

   * - Rail
     - Drop (mV)
     - Of 0.7 V
     - Of 0.63 V
     - Worst point (um)
   * - VDD
     - 10.705
     - 1.529%
     - 1.699%
     - core_clk_leaf_59 (BUFx24_ASAP7_75t_SL), 1.03 um west of the keep-out, (201.366, 125.010)
   * - VSS
     - 12.957
     - 1.851%
     - 2.057%
     - u_down_fifo.u_storage.u_ram, (252.904, 57.600)

Sign-off holds the drop to 2% of the TT supply of 0.7 V, and both rails pass there. On VSS the slice uses 12.957 mV,
which is more than the 12.6 mV that the specification designs to at the SS supply (2.057% of 0.63 V) and leaves no
share of the drop to the chip. The power of run 25's workload at TT is 111.7 mW a slice, 81.3 mW of it in the SRAM
macros and 16.4 mW in the clock network. Both the power and the drop are estimates, because the macro power rests on
the macros' Liberty views and on the per-macro figures of the specification, section 17.5 (4 mW for each
fakeram_256x128, 1.5 mW for each 128x64 macro), and because the activity comes from a simulation without cell delays,
which leaves out glitch power.

7. SRAM models
==============

The 12 SRAM macros of the slice are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 18 28

   * - Macro
     - Use
     - Count
     - Size (um)
     - Clocks
   * - fakeram_256x128
     - Replay shadow
     - 8
     - 16.72 x 84.0
     - core_clk
   * - fakeram7_128x64
     - Extraction checkpoints
     - 2
     - 16.72 x 21.6
     - core_clk
   * - fakeregfile_128x64
     - Trace FIFOs
     - 2
     - 8.36 x 33.6
     - Write core_clk, read trace_clk

The macros have typical-only timing views. The same view stands in at SS, TT and FF with a 10% derate in place of the
5% OCV, and every timing figure on a path that touches a macro is an estimate. The GDS holds the macros as empty cells
and LVS treats them as black boxes. The chip must merge the macro layouts and check them.

8. Views
========

make views builds the hand-off views into build/views from the final database and its extraction, and make signoff
builds them as well. The views are those of run 25, and they are listed below with CORNER one of SS, TT
and FF and MODE one of mode_a, mode_b and scan_shift. README.txt in the same folder states how each view was written.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - View
     - Files
     - Contents
   * - GDS
     - shispare_la.gds
     - Top cell shispare_la with the kit cell layouts merged. The three SRAM cells, placed 12 times, are empty.
   * - LEF
     - shispare_la.lef
     - Abstract of class BLOCK, 271.296 x 171.180 um. Signal pins on M4 (west and east) and M5 (south), VDD and
       VSS pins on the M9 straps, obstructions of the slice's own shapes on M1 to M9, Pad and the threshold implant
       layers, and of the whole keep-out on M1 to M9 and Pad. It is read with the kit's technology LEF.
   * - Liberty
     - shispare_la_CORNER_MODE.lib, 9 files
     - Timing model of one mode at one corner, with the extracted parasitics and nominal delays. Every input, each
       clock port included, is driven ideally with the transition that its port driver gives. The core registers are
       modelled against the PLL clock port of the mode (clk_a in mode_a, clk_b in mode_b).
   * - Netlist
     - shispare_la.v
     - Flat Verilog of the final database after the last ECO round, with the SRAMs as instances and the tap cells
   * - SPEF
     - shispare_la.spef
     - One extraction for SS, TT and FF, because the kit has one set of extraction rules
   * - Boundary SDC
     - shispare_la_CORNER_MODE.sdc, 9 files
     - Constraints of the Liberty view of the same name, with every budget resolved against the clock ports at that
       corner (section 5). They name only ports and clocks on ports.
   * - Block SDC
     - shispare_la_mode_a.sdc, shispare_la_mode_b.sdc, shispare_la_scan_shift.sdc
     - The slice's constraints of each mode as the timer holds them at SS. The port budgets name reference pins
       inside the slice, and these files are read with the netlist and the SPEF.

Each view is written by flow/views.tcl from the final database and its extraction. The LEF view is written in one
session. Each boundary SDC and each Liberty view is written in a session of its own for one mode at one corner, with
only that corner's libraries loaded, so that no model takes the clock-to-output of another corner. The GDS and the
netlist are copies of the final database's, and the SPEF is its extraction. With the kit's cell Liberty and the SRAM
Liberty at each corner, the netlist, the SPEF and the block SDC of a mode give the slice's timing as the flow reads
it. A Liberty view is read with its boundary SDC and the kit's INVBUF library of the same corner, which holds the
BUFx2_ASAP7_75t_R port driver.

make check-views compares the slack of every timed port from each Liberty view with its boundary SDC, in an OpenSTA
session that reads nothing else, against the flat slice with the design SDC and the same parasitics, in each mode at
SS and FF. It allows 5 ps beyond the difference that the way the model is built explains. It also checks that the LEF,
the Liberty views and the netlist have the same ports and that the LEF pins equal those of the final database, and
these checks pass. make check-views of run 25 fails with 174 mismatches, all on the APB ports and on the trace ports
of the down direction. The model's slack lies up to 22.02 ps outside its expected range on the APB inputs
(apb_addr[8], hold at SS) and up to 11.00 ps on the down trace outputs (trace_down_data[36], setup at FF in mode_a
and mode_b, 10.94 ps in scan_shift). These port nets are long, because global placement draws their port buffers
towards the loads and away from the pins, and the model lumps that wire into the pin (section 9).

In the Liberty views of run 25 the 264 lane inputs carry setup and hold arcs, against clk_a in the mode_a views and
against clk_b in the mode_b views. The clock tree path of clk_a reaches into the core_clk tree, from 58.2 ps to 345.6
ps for a rising edge at SS. scan_in and scan_en carry arcs only in the scan_shift views, and there the functional
inputs carry none, because every scan flop loads SI during a shift. scan_out carries clock-to-output arcs in the
mode_a and mode_b views as well, against clk_a and clk_b, because every chain ends on a core_clk register. The
boundary SDC of those modes keeps scan_out untimed with a false path. apb_addr[1:0] carry no arc in any view, because
no cell of the slice reads them.

The models carry nominal delays, and the boundary SDC applies the 5% derate again, which covers the clock-to-output
arcs. The setup and hold arcs take no derate, so they leave out 5% of the slice's own data delay and capture clock
insertion, and the clock reconvergence credit as well. On the trace ready ports the SS model reads 18.8 to 22.9 ps
more setup slack than the flat timing (section 5). Each port net is held as one lumped pin capacitance, so on a long,
resistive port net the model's slack reads high (section 9). A clock-to-output arc holds the latest arrival only,
so output hold read from a model is optimistic by the early-late spread of the path. The reset ports keep a maximum
delay that ignores clock latency, so their slack read from a model is optimistic by the capture clock insertion delay.
The models also list VDD and VSS as plain input pins. Figures read from a model are therefore estimates. The chip's
sign-off times the slice from the netlist view, its SPEF and the block SDC, and a chip clock tree is balanced from the
figures of section 3.2.

9. Open items
=============

The items still open on run 25 are listed below, each with the run that measured it. The targets among
them stand in signoff/pending. Hold at FF, which run 24 missed on up_lane_data[1], is met in run 25 (section 5).

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Item
     - Measured
     - Target
   * - Equivalence proof of the CRC verdict registers
     - Run 25: the proof of the sign-off command leaves the next states of u_down.u_crc.verdict_pass and
       u_up.u_crc.verdict_pass undecided and proves the other 19,056 of 19,058 registers. It is the only open row of
       the sign-off command and stands in signoff/pending as a fault of the tool. make check-cones finds both cones of
       the final netlist equal to those after synthesis (1,570 and 1,554 logic cells, no difference).
     - Every register proved
   * - core_clk phases at the rate mux output, final netlist
     - Run 25, make mode-switch-netlist: low phase 444.23 ps at SS and 444.34 ps at FF in steady mode A, in every
       cycle, with no data error (run 24: 444.24 and 444.35 ps). Power-on and the switches add no shorter phase. The
       rate mux of run 25 has the cells given in section 3.2. A
       cell sweep on run 20's extraction found one choice within 0.04 ps at SS and FF, a BUFx2_ASAP7_75t_R port buffer
       and a NAND3x2_ASAP7_75t_R gate ahead of the NAND3x2_ASAP7_75t_SL join. The gate is an RTL cell, so that choice
       needs an RTL change and a new run.
     - 444.4 ps
   * - View models on long port nets
     - Run 25: make check-views compares every timed port and fails with 174 mismatches. The model's slack lies up to
       22.02 ps outside its expected range on the APB inputs (apb_addr[8], hold at SS) and up to 11.00 ps on the down
       trace outputs (trace_down_data[36], setup at FF, 10.94 ps in scan_shift). Global placement draws the port
       buffers of the APB ports and of the down trace ports towards their loads, and the model lumps that wire into
       the pin. Placing every port buffer beside its pin needs a new run.
     - Within 5 ps of the difference that the model explains
   * - IR drop share
     - Run 25: 12.957 mV on VSS, 1.851% of 0.7 V and 2.057% of 0.63 V. The grid is designed to 12.6 mV.
     - The chip's share of the drop above the bumps
   * - DRC
     - Run 25: the sign-off deck ran on 101 of the die's 504 windows and found no marker outside the rules that stock
       blocks break too
     - Every window
   * - Scan capture
     - Only scan shift is timed. Capture with test_mode at 1 and scan_en at 0 has no timing mode of its own.
     - Not a target of the specification

10. Pin order
=============

The order of the ports along each edge is listed below, generated by scripts/pin_order.tcl (make pin-order). make
pin-order on run 25's final database writes the tables unchanged. The groups and their order are those of the
specification, section 17.3, spread over the fixed outline. The tables are not edited by hand.

.. include:: pin_order.rst
