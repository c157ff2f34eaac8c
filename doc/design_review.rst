=========================
Shispare-LA design review
=========================

1. Findings
===========

The plan was reviewed against the requirements before any design work. Concrete cases were worked through it step by
step, its budgets were recomputed, and only faults that could be shown with a failing case were reported. Findings 1 to
15 come from that review. Findings 16 to 21 are faults found later in the replay, extraction, reset and clocking rules.
Findings 22 to 26 are counterexamples from the Murphi models of the replay protocol and the extractor pipeline, and each
of them is also a testbench case. Findings 27 to 31 come from a review of the clock structure of sections 12.3 and 18.3
before its flow change, and findings 32 to 38 from a review of the fourth structure (commit 635aeea) before its first
full run. Findings 39 to 42 are faults of release 1.2 that were found at the ports of the design and traced to its RTL,
which commit 419b10d mends. Commit a11cd99 completes the fixes of findings 39 and 42. Findings 43 to 45 are faults of
the flow found on the layouts of runs 22 and 23 (runs/23_gate_clusters.rst). Finding 46 is a gap of the testbench, and
findings 47 and 48 are faults of the flow found on run 24 (runs/24_latch_wire.rst). Findings 27, 28 and 31 were read
with OpenSTA at SS in mode_a on placement estimates, on a trial tree that the new tree step (top levels by the flow,
leaves by the tree builder) built on a placed database of commit abb0da8, which still had the NAND2 and NAND3 rate mux.
Findings 29 and 30 were computed by OpenSTA from the kit Liberty alone, with the new rate mux cells. The fixes of
findings 1 to 26 and 39 to 42 are part of the Shispare-LA specification, and the runs named in the last column are those
of its section 19. Sections 12.3 and 18.3 of the specification were revised after findings 27 to 31 (commit e3fe376),
and the last column gives run 15's figures where a finding is still open. Findings 32 to 38 were read with OpenSTA on
the tree-stage database of that structure (placement estimates, before hold repair), with the SDC's 5% OCV derates
unless marked nominal; the last column gives run 19's figures.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A registered trace ready was seen one cycle late. With ready held high a record was shown again after it had
       been taken, and advancing on the old ready lost a record whenever ready dropped for one cycle.
     - High
     - Ready acts in the cycle it is sampled, on the output register load and the prefetch select. The macro read
       stays behind the prefetch register.
     - +test=trace, and the ready path in the placed timing report
   * - 2
     - Only the ack fields and the CRC were left out of the replay compare, so every clean replay of a stored flit
       miscompared on the flit type in beat 0.
     - High
     - The flit type, ack valid, ack sequence and CRC dword are left out of the compare
     - +test=replay
   * - 3
     - A credit return in new down flit 40 was applied again when flits 39 to 41 were replayed, so up VC 2 showed 8
       credits instead of 4 and four overruns went unflagged.
     - High
     - Packets of a replayed flit with a stored original neither consume nor return credit and are traced with the
       replay flag
     - +test=replay
   * - 4
     - With the FIFO and staging queue full, two selected 2-dword packets in one beat were both dropped, but a Gray
       counter that steps once a cycle counted one.
     - High
     - One Gray counter per packet slot and per drop source, with the APB side adding every difference
     - +test=trace
   * - 5
     - After a tap CRC failure on flit 20, the replays of flits 20 to 22 were stored without checkpoints. A second
       replay of flit 21 restored a stale slot and extraction stayed wrong for all later traffic.
     - High
     - A checkpoint is written with every store
     - +test=replay
   * - 6
     - core_rst_n alone reset the rate mux and stopped core_clk, so the core's synchronous reset never acted.
       apb_rst_n alone in mode B reset RATE and switched core_clk to clk_a under live lanes.
     - High
     - RATE and the rate mux flops are reset only at power-on. A reset of one domain alone never stops or switches
       core_clk.
     - +test=resets, +test=rate
   * - 7
     - core_rst_n released while the PHY was on beat 5 left the flit boundary wrong for good, and so did a dropped
       beat. Every flit failed its CRC and no replay could repair it.
     - High
     - Alignment from the CRC verdicts with slip, lock and an alignment loss event, as amended by finding 20
     - +test=alignment
   * - 8
     - The tap's copy of flit 10 failed its CRC while the receiver accepted it, so no replay came. Flits 11 onwards
       counted as sequence errors for 255 flits and lost credit returns gave false credit errors. In ordinary
       retries the flits sent before the replay also counted as errors.
     - High
     - No sequence error while a tap failure is pending. An ack covering the expected flit counts one tap loss, and
       the tracker resynchronizes on the next new flit at its first-packet offset. Credit flags stop as amended by
       finding 19.
     - +test=taploss
   * - 9
     - The port buffer, two mux gates and a separate AO22 test mux took about 230 ps ahead of a 260 to 300 ps tree,
       about 500 ps against the 350 ps insertion target.
     - High
     - scan_clk is a third branch of the NAND-NAND rate mux. 120 ps to the root and at most 230 ps of tree rooted at
       the centre of the sinks, trunk on M6 and M7 in LVT buffers.
     - Trial clock tree on the first placement (run 02) and the project's clock report (make clock-report). Still
       open: core_clk 349.0 to 444.8 ps at SS, 95.8 ps of skew (run 10; 365 to 422 ps in run 04)
   * - 10
     - The shadow row puts 32 mW into 174 x 84 um (2.2 W/mm2). With each 50 um bump as a single feed point, a
       comparable ASAP7 grid at 1.6 W/mm2 already gave 2.7% against the 2% limit.
     - High
     - Each bump is modelled as points along the M9 straps under its 16 um pad, and M8 and M9 straps are added over
       the shadow row
     - Sign-off ir check on the routed database. Still open: VSS 2.06% at the core_clk gate tree's root, VDD within
       2% (run 10; VDD 3.98%, VSS 2.71% in run 05)
   * - 11
     - The APB corner (38 x 25 um) needed 76 to 84% density, the west strip held 46% of the cells in 16% of the core,
       the shadow row overlapped the east zone and the two FIFO macros could not stack in a 67 um band.
     - High
     - APB, bridge and counters at the west end of the north band, shadow row ending at x 214, east zone redrawn with
       the FIFO macros side by side, every zone under 60% at placement
     - Floorplan check in CI, density map of the first placement
   * - 12
     - The flop rows added up to about 11,000 rather than 10,000. The channel registers, the extractor's delayed
       beats and 0.28 hold buffers per scan flop were not counted, and scan flops were added after the core was
       sized.
     - Medium
     - About 14,000 flops, 48,000 cells at synthesis and 54,000 placed. The core is sized from the netlist after scan
       replacement.
     - Cell count of the first synthesis (sign-off size check), FILTER_ENTRIES setting recorded in runs/
   * - 13
     - AND2 and OR2 mux cells differ by about 9 ps between rise and fall, so a core_clk phase fell short of 444.4 ps
       even in steady mode A.
     - Medium
     - NAND-NAND form sized for matched edges, phases measured at the mux output against half a clk_a period
     - make mode-switch: 444.45 ps shortest phase on the RTL. Still open on the final netlist with SS and FF delays:
       low phase 437.84 ps at SS in run 08; after the cells were resized (09f48b4), high phase 442.79 ps at FF and
       low phase 446.11 ps (run 10); with the NAND2 pair of e3fe376, low phase 443.21 ps at SS and high phase
       444.17 ps at FF in steady mode A (run 15)
   * - 14
     - After a window overrun a new flit landed on a slot that was still valid, and a late ack for the previous lap
       then cleared the new entry.
     - Medium
     - A slot holds a flit only while valid with a matching lap bit and inside the window. An ack outside the window
       retires nothing and is flagged, as amended by finding 23.
     - +test=window
   * - 15
     - Four reset synchronizers could not return both ends of every crossing to idle, because each reset is needed in
       other domains too.
     - Medium
     - Nine reset synchronizers
     - Sign-off crossings check, +test=resets
   * - 16
     - A flit replayed after the tap had seen its ack was no longer stored, so it was taken as a first good copy and
       its packets were charged a second time.
     - High
     - Retired slots keep their data and valid bit, so such a replay is compared, rewound and not charged. A tap loss
       still clears every valid bit (finding 25).
     - +test=replay
   * - 17
     - When the last replayed flit was lost at the tap, the next new flit was extracted from the end state of an
       earlier replayed flit.
     - High
     - A resume register holds the end state of the last extracted flit that was not a replay, and the next new flit
       starts from it
     - +test=taploss
   * - 18
     - After a core reset nothing recovered the sequence number or the packet boundary.
     - High
     - The tracker adopts the first good new flit and extraction restarts at its first-packet offset. Both credit
       checkers stay suspended until reloaded.
     - +test=resets
   * - 19
     - A tap loss stopped only the credit checker whose returns could be lost, and left the lost flit's own checker
       flagging.
     - High
     - Credit flags are off in both directions from the CRC failure, and after a confirmed tap loss both checkers
       are suspended until reloaded, with no cycle between the two (finding 40)
     - +test=taploss
   * - 20
     - A burst that corrupted two adjacent flits made a locked tap slip, which cost up to 11 flits of lost alignment
       for an error that the link repairs by replay.
     - Medium
     - A locked aligner tolerates two failures in a row and slips on the third, and so does a searching aligner after
       a pass. With no pass since reset or the last slip, every failure slips one beat (finding 39).
     - +test=alignment
   * - 21
     - The power-on term could leave both rate mux branches enabled when one PLL clock saw it and the other did not.
     - High
     - The power-on term is one apb_clk register, high for at least one apb_clk cycle, so both branch synchronizers
       see it. It also resets RATE, and each branch holds its clk_a select for 63 of its own cycles (finding 42). The
       clk_a branch waits for the clk_b enable, synchronized into clk_a, to be low.
     - +test=rate
   * - 22
     - A CRC failure before sync was counted as a pending tap failure. The first ack covering expected then gave a
       false tap loss at start-up.
     - High
     - A CRC failure sets tap fail pending only while the tracker is synced
     - Murphi model replay_protocol, +test=taploss
   * - 23
     - Acks before sync, and acks behind the window just after an adoption, were flagged as out of window. They belong
       to flits that passed before the adopted one.
     - Medium
     - Acks are ignored while the tracker is not synced. After an adoption an ack behind the window is ignored without
       an event until an ack retires an entry or equals oldest - 1, and the ack known flag records that point.
     - Murphi model replay_protocol, +test=taploss
   * - 24
     - A replay stored as the first good copy ended a pending tap failure too early. A later ack of a flit that the tap
       had dropped was then out of window, and every new flit after it was a sequence error.
     - High
     - Only a stored new flit clears tap fail pending, so the later ack counts one tap loss and the tracker adopts the
       next new flit. A replay that is neither stored nor expected is a sequence error only when it is 1 to 127 ahead
       of expected with no failure pending, and is otherwise dropped without an event.
     - Murphi model replay_protocol, +test=taploss
   * - 25
     - After a tap loss a stale slot could be compared against a flit of a new lap with the same sequence number,
       which gave a false mismatch and a rewind to the wrong checkpoint.
     - High
     - A tap loss clears every slot valid bit one cycle after its event
     - Murphi model replay_protocol, +test=taploss
   * - 26
     - A packet completed across a flit boundary was charged twice when the later flit was replayed, because it took
       the flags of its header's flit.
     - High
     - The replay and charge flags of a packet are those of the flit that holds its first payload dword, and its
       sequence number and offset stay those of the header's flit. The checkpoint word no longer holds a pending
       offset or replay flag.
     - Murphi model extractor_pipeline, +test=replay
   * - 27
     - The stage budget does not fit the floorplan. On the trial tree the root sits at the centre of the core_clk
       registers (107.8, 93.7 um) and two of its four top buffers stand 119 um away along the routing, so the stages
       read 60.8 ps for the trunk (budget 50), 69.1 to 85.9 ps from the root to the top buffers (45) and 49.8 to 73.0
       ps from the top buffers to the nodes (45). On the path to u_down.u_credit.available[20] these three levels take
       212.7 ps against 140 ps, and the latest core_clk register reads 416.7 ps. Taking off the 15.5 to 22.3 ps by
       which run 13's tree-stage figures exceeded its extraction still leaves about 395 ps. The tree below the shared
       root is about 248 ps, not the 230 ps that the usable period of section 18.2 assumes.
     - High
     - Each stage is budgeted from its wire length in the fixed floorplan and from measured stage delays, and the
       upper levels are cut or shortened until the sum is 350 ps at SS on an extracted database. The 350 ps target
       stays open until then, and section 18.2 is recomputed with the measured tree depth.
     - Stage walk on the tree stage's database, make clock-report on the extracted final database in both modes.
       Still open in run 15: trunk 88.4 ps (budget 50), trunk end to the latest register 248.7 ps (230), latest
       register 403.2 ps at SS in mode_a
   * - 28
     - Registers do not all see the same number of stages. The read gates of u_up.u_tracker.u_channel are split by
       halving their registers by count, g_capture[3] into 12 groups and g_capture[2] into 9, each group with its own
       copy of the gate, and three copies (g_capture[3] copies 7 and 8, g_capture[2] copy 20) drive a single register
       each. The tree builder skips a net with one sink, so these three registers hang directly on an ICGx5 copy and
       read 328.6 to 330.1 ps, while every other core_clk register reads 350.5 ps or later. Skew is 88.1 ps with them
       and about 66 ps without them. Elsewhere about 800 registers get three levels of the tree builder below their
       leaf driver, against the one or two of the stage table.
     - High
     - A group below a minimum size joins the nearest group of the same gate, or its copy drives it through a fixed
       buffer. The level count below every leaf driver and gate copy is reported after the trees are built and must be
       equal. One group size is stated, since the flow takes gated groups of at most 128 registers and the
       specification says 200.
     - make clock-report (skew at SS and FF), a level count in the tree stage's log. Run 15: 84.1 ps at SS and 75.2
       ps at FF; the level count is not yet in the log
   * - 29
     - The rate mux match cannot hold as drawn. u_gate_a drives pin B of u_join (0.50 fF) and u_join drives the first
       trunk BUFx24 (2.35 fF), so the pin loads alone differ by 1.85 fF against the 0.5 fF rule. The input slews
       differ too (10.4 and 9.9 ps at u_gate_a/B, 20.1 and 16.9 ps at u_join/B at SS). The rise-fall difference is 2.7
       ps in the join and 1.3 ps in the gate, so they do not cancel. With a BUFx2 port driver, the LVT BUFx2 port
       buffer and 0.3 fF of wire on each net, the core_clk low phase is 443.92 ps at SS and the high phase 444.36 ps
       at FF, both shorter than half a clk_a period.
     - High
     - u_join drives a load equal to that of u_gate_a (one NAND2xp5 pin ahead of the trunk buffer), so that both
       stages see the same load and slew. The loads and slews are checked on the placed netlist, and the phases are
       accepted only from the netlist bench at SS and FF.
     - make mode-switch-netlist at SS and FF. Still open in run 15: the join drives the first trunk BUFx24, and the
       low phase is 443.21 ps at SS and the high phase 444.17 ps at FF. make rate-mux-sweep on run 15's final
       database, which gives the bench's -1.241 and +0.280 ps as built, tried 2,700 choices of port buffer (BUFx2,
       BUFx3, BUFx4, BUFx4f) and of the two NAND2 stages (xp5 to x2), each in LVT, RVT and SLVT: none lies within
       the 0.04 ps that 444.4 ps leaves at both corners. The best, a BUFx2 SLVT port buffer with both stages NAND2x2
       SLVT, reads +0.056 ps at SS and +0.108 ps at FF; threshold swaps alone at the drawn sizes reach 0.453 ps
   * - 30
     - The first stage is budgeted without the test clock mux of branch B. In mode_b core_clk passes the port buffer,
       the AO22x2 of u_test_clock_b, the NAND2x1 gate and pin A of the NAND2xp5 join. At SS this takes 89.7 ps to the
       join output against 62.2 ps from clk_a and the 70 ps of the stage table, so every core_clk register reads about
       27 ps later in mode_b than in mode_a on the same tree, and the 350 ps target applies in both modes.
     - Medium
     - The stage table gives the first stage for each mode, and the tree is budgeted from the slower one (mode_b)
     - make clock-report in mode_b at SS. Run 15: rate mux output 93.1 ps after clk_b and 66.1 ps after clk_a, latest
       register 430.2 ps in mode_b and 403.2 ps in mode_a
   * - 31
     - The rule for judging the tree stage is undefined. It adds an offset that the clock report gives for the same
       tree, but the report gives no offset, only arrivals on placement estimates or on a SPEF, and no extraction of a
       tree exists at the tree stage. Run 13's two readings of one tree differ by 15.5 ps at the earliest register and
       22.3 ps at the latest. A tree whose latest register reads 370 ps at the tree stage passes with the larger
       (347.7 ps) and fails with the smaller (354.5 ps).
     - Medium
     - The tree stage is judged against a single stated margin below 350 ps, and the target itself is judged only on
       the extracted final database
     - make clock-report on the extracted final database
   * - 32
     - The rule for taking a tree to routing follows run 13's offsets between estimate and extraction (41.6 and
       26.7 ps), not run 15's smaller ones. The reviewed tree reads 386.5 ps with 84.4 ps of skew at SS in mode_a
       with derates, and passes the rule; with run 15's offsets it would extract at about 359.5 ps, over 350 ps.
     - High
     - Section 18.3 gives both pairs of offsets (run 15's read again as 23.9 and 4.0 ps on run 18's rebuild), so a
       tree near the rule is known to be at risk, and the target is judged on the extraction alone
     - make clock-report on run 19's extracted final database: global route reads 363.5 ps and 76.1 ps, the extraction 341.6 ps and 71.5 ps in mode_a and 344.1 ps and 75.3 ps in mode_b (runs/19_release.rst), inside both limits
   * - 33
     - The stage budget of 18.3 has no margin. With derates the reviewed tree reads 68.6 ps from the port to the mux
       output (65), 101.7 ps for the trunk (85), 47.8 ps to the top buffers (45), 74.1 ps through the nodes (70) and
       about 94 ps from the node to the register (85); the root takes 71.7 ps into 33.5 fF at 110 um from the join.
     - Medium
     - The budget is nominal, as the target is, and each stage is read on the extraction (make clock-stages)
     - make clock-stages on run 19's final database: on the extraction 63.4 ps to the mux output, 83.8 ps to the root output and 194.4 ps from there to the latest register, against 65, 85 and 200 ps
   * - 34
     - A gate copy with one register drives it directly (u_cell_copy30 to g_capture[1].captured[46]), so that group
       has one stage fewer than the rest. The register reads 302.1 ps against a mean of 359.1 ps at SS and sets the
       84.4 ps skew.
     - Medium
     - A gate copy with one register gets a BUFx4f beside it, and each lockup latch hangs on the leaf that brings its
       falling edge nearest the ungated mean (specification, section 18.3)
     - make clock-report on run 19: skew 80.4 ps at the tree stage, 76.1 ps at global route and 71.5 ps (mode_a) and 75.3 ps (mode_b) on the extraction, so the early group no longer breaks the limit, but it is still early.
       make clock-report on run 20: the same register is the earliest (258.9 ps at SS), and with a lockup latch on its
       falling edge as the latest pin the skew is 84.5 ps (mode_a) and 87.3 ps (mode_b), over the limit. Run 22: no
       gate copy drives a single register, the earliest register is on an ungated leaf (282.0 ps), the lockup latches
       read 323.3 to 336.9 ps, and the skew is 68.1 ps in both modes
   * - 35
     - The SRAM clock pins hang on a tap below a leaf, so they come late rather than early. At FF before hold repair
       access_data[25] into u_checkpoint.u_ram/wd_in[25] misses its 50 ps hold by 37.5 ps and the FIFO raddr_in
       input by 21.8 ps.
     - Medium
     - The flow's hold repair after the tree and at global route, with its own margins, pads these inputs
     - Sign-off hold at FF in run 19. On the global route databases run 19 holds 8,937 hold buffers, 49 of them on paths into SRAM pins, against 9,104 and 73 for run 15's tree (run 18)
   * - 36
     - The NAND3x2 pair leaves the rate mux phases short. Nominal at SS the mux output rises 58.09 ps and falls
       58.74 ps after clk_a, a low phase of 443.80 ps, because u_gate_a and u_join see different input slews; the
       FF high phase is 444.33 ps.
     - High
     - Open, as finding 29: the phases are judged only by the netlist bench at SS and FF
     - The mode-switch netlist simulations on run 19's final netlist: steady mode A high phase 437.27 ps at SS and
       443.87 ps at FF (distortion -7.18 and -0.58 ps), no shorter phase at the switches, no data error
       (runs/19_release.rst, section 5). That figure came from the slow enable edges, which the timer carried
       through u_gate_a. On run 20, with each enable buffered, the netlist reads a steady low phase of 444.21 ps at
       SS and 444.33 ps at FF (runs/20_release.rst, section 7), so the finding stands at 0.19 ps
   * - 37
     - In scan_shift the trace registers' mean arrival at FF is 222.5 ps against 321.2 ps for all registers on the
       tree-stage database, so the 17-buffer chain of run 09 no longer fits, and trace_up_data[19] misses shift
       hold by 43.8 ps.
     - Medium
     - The flow sizes that chain after the tree (post_cts.tcl, SCAN_BALANCE_TOLERANCE_PS of 5 ps), which the
       reviewed database predates
     - Run 19: scan_shift hold +11.9 ps before its repair at global route and +15.0 ps after, with 21 buffers
   * - 38
     - Each clock gate's enable drives all its copies, up to 10 ICGx5 across the core. Before repair u_cell_copy33/ENA
       slews at 553 ps at SS against 320 ps, about 40 ENA pins are over, and SE reaches 369 ps.
     - Low
     - repair_design after the tree buffers these nets
     - Sign-off slew check of run 19 at SS: no ENA or SE pin over 320 ps; the four pins over it (up to 329.4 ps) lie
       on two nets driven by capture flops, which the threshold rounds now repair (e240002)
   * - 39
     - While searching, every CRC failure slipped one beat. A link error in the flit after the first pass of a search
       moved a correct boundary, and every later flit failed until the search had walked round: 8 CRC failures for
       one error on the wire, a tap loss when the ack of the lost flit arrived, both credit checkers suspended until
       reloaded, and the packets of those flits never extracted or traced.
     - High
     - After a pass, a searching aligner keeps the boundary through two failures in a row and slips on the third, as
       a locked one does. A pass after those failures counts as the first of the two that lock, and with no pass since
       reset or the last slip every failure slips (specification, section 3.2). The relock bounds of section 3.3 still
       hold.
     - +test=search_error, +test=alignment
   * - 40
     - A tap loss clears tap fail pending and sets the suspension at one edge, but the checker saw the suspension one
       cycle later, so its events were on for that cycle. With DOWN_CREDIT_LIMIT[2] at 0, a data packet on down VC 2
       that reached the checker in that cycle raised an overrun (code 9, counted in DOWN_COUNTER[12]) at the tap
       loss, and a credit return that overflowed a VC raised an over-return the same way.
     - Medium
     - The checker also keeps its events off in the cycle in which the suspension is being set (specification,
       section 7)
     - +test=credit_gap
   * - 41
     - An alignment loss fired in the cycle of the CRC failure of its own verdict, and the lower code took the record.
       With CONTROL at 0xF and three bad up flits after lock, trace_up carried a code 2 record for each failure and
       no code 3 record.
     - Medium
     - The alignment-loss record is formed one core cycle after the CRC failure record of its verdict (interface
       specification, section 4.3)
     - +test=align_record
   * - 42
     - The rate mux formed its own power-on term from the pins, while RATE was reset from the resets as seen in
       apb_clk. In mode B, with apb_rst_n falling 2.5 ns before a 200 ns core reset ended, core_clk switched to clk_a
       about 2 ns after core_rst_n rose and took 60 edges at 1.125 GHz while RATE still read 1, then stayed low about
       30 ns until the clk_b branch returned. Overlaps of 2.5 and 4.0 ns did this, 1.0 ns did nothing, and 5.5 ns or
       more took a full power-on.
     - High
     - The power-on term is one apb_clk register, set while the APB reset and the core reset as seen in apb_clk are
       both asserted. It resets RATE, and the rate mux synchronizes it into clk_a and clk_b, so two overlapping resets
       take the power-on in both places or in neither (specification, section 13.2). The register can end one apb_clk
       cycle after the APB reset, and apb_slave is held in reset while it is set, so an access in that cycle waits
       with apb_ready low and is completed after it (specification, section 10).
     - +test=resets (its overlapped_resets case), +test=apb (its power-on writes)
   * - 43
     - A clock gate's register group could stand on both sides of a macro, so its copy stood at the macro's edge and
       drove half of its clusters across it. In run 22 the copy
       u_down.u_tracker.u_channel.g_capture[2].u_read_gate.u_cell_copy121 had registers on both sides of a tracker
       bank SRAM, 23 um from two of its cluster buffers and 41 um from its driver, and its registers set the core_clk
       insertion delay in mode_a at SS (350.1 ps, limit 350 ps).
     - Medium
     - A gated group whose box overlaps a macro is cut at the widest gap between its registers, and after the tree
       builder every gate moves to the centre of the pins it drives (specification, section 18.3, commit c545205)
     - make clock-report on run 23: 278.8 to 342.0 ps in mode_a and 278.2 to 342.2 ps in mode_b at SS, every gate
       within 2.1 um of the centre of its loads
   * - 44
     - A scan lockup latch may move to any leaf that has registers within 80 um of it, whatever the wire from that
       leaf's driver. In run 23 scan_lockup_2_1, at the south edge, hung on a leaf whose BUFx16f stands 80 um north,
       and its clock pin read 71.2 ps at TT against 60 ps, which fails sign-off.
     - High
     - A latch moves only to a leaf whose driver stands within 50 um of it (specification, section 18.3, commit
       0486299)
     - Sign-off of run 24, clocks: 27 of 27 items pass, worst clock pin slew 44.0 ps at TT, every latch's leaf driver
       23.1 to 48.3 um away
   * - 45
     - The ECO rounds read the SDC before the extraction, so the port budgets took their reference register from
       arrivals without wires. On the first routed pass of run 23 the threshold round read two up-lane inputs at
       +7.2 and +8.5 ps of hold at FF, where make timing-final read -1.6 and -0.2 ps, and left them.
     - High
     - The ECO rounds read the extraction first, and a hold round swaps a buffer on a path under its margin for the
       hold buffer of the same width (commit 87e109f)
     - make timing-final on run 23: hold +6.1 ps (mode_a) and +5.9 ps (mode_b) at FF after 24 swaps
   * - 46
     - The testbench's flit stream always wrote a first-packet offset that agreed with the packet carried over from
       the flit before, so no run could tell whether extraction follows the carried packet or the offset. A fault
       that never sets resume_in_packet in packet_extractor, so that every flit and every checkpoint starts outside
       a packet, passed every run of the bench.
     - Medium
     - +test=replay now ends with traffic in both directions whose flits begin inside a packet and carry a wrong
       offset, packets of up to 63 dwords, replays of those flits from their checkpoints and a directed case in each
       direction (specification, section 19)
     - make bench: every run passes on the RTL, and +test=replay fails with 134 errors with that line removed
   * - 47
     - The hold round by same-width swaps, which mended the lane input hold on run 23, fails on run 24's database. Its
       detailed route stopped on DRT-1231 at an SI pin that no swap touched, and both attempts ended at 1,260 metal
       spacing violations between clock nets and the M1 and M2 rails, where the first route of the block had none.
     - High
     - Open, since the cause of the spacing violations is not known. The layout no longer needs the round (finding
       48), so it and the routing round of eco.tcl are outside the flow, in eco/, and run with the flow of commit
       c3e4f76 (commit e607626).
     - Sign-off of run 24, slack: hold -1.011 ps (mode_a) and -0.639 ps (mode_b) at FF, up_lane_data[1] to
       u_up.u_destripe.lane_data_reg[1]
   * - 48
     - The repair stages after the tree and at global route read the SDC before their parasitic estimates, so the
       port budgets took their reference register from arrivals without wires, as finding 45 found in the ECO rounds.
       On run 24's global-route database this read the hold of up_lane_data[1] at FF in mode_a as +16.0 ps, where
       the same estimates with the register picked after them read +3.6 ps. The repair left the lane inputs at its
       margin, and the extracted layout missed by 1.0 ps.
     - High
     - Each repair session reads the SDC before its estimates, which need the clocks, and again after them
       (flow/repair_sdc.tcl, commit c3e4f76)
     - Sign-off of run 25, slack: hold +4.262 ps at FF in every mode, inside the core; the lane inputs read +9.20 ps
       (mode_a) and +9.25 ps (mode_b) at FF
