=====================================
ECO rounds outside the flow
=====================================

The scripts in this folder repaired earlier routed databases of the project by changing cells and routing again.
The layout that the flow builds now needs none of them: no make target runs them, CI does not read them, and they
source flow/platform.tcl and flow/route_access.tcl, where those files stood when they last ran. They run with the
flow of commit c3e4f76, whose flow/flow.mk calls them from make final, each round with the database and parasitics
of the one before.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Script
     - What it does
     - How it runs at commit c3e4f76, and its last run
   * - eco.tcl
     - Setup and hold repair of one mode by repair_timing on the extracted routed database, with the new and
       resized cells legalized and their nets, and those of their neighbours, routed again
     - make final ECO_MODES="mode_a" (default: none). Run 23's mode_a round took 93 hold buffers, stopped on a pin
       without access (DRT-1231), and was stopped at 11,893 violations in its second attempt.
   * - eco_swap.tcl
     - Hold repair of one mode by same-width swaps: a buffer on a path under the margin takes the hold buffer of its
       width, so that no cell moves and only the swapped cells' nets are routed again
     - make final SWAP_ECO_MODES="mode_a" (default: none). It mended hold at FF on two lane inputs of run 23 with
       24 swaps (commit 87e109f). On run 24 its detailed route stopped on DRT-1231 at a pin that no swap touched,
       and both attempts ended at 1,260 metal spacing violations between clock nets and the M1 and M2 rails.
   * - route_access.tcl
     - The pins that the detailed router reported without access, whose nets the two rounds route again
     - Sourced by eco.tcl and eco_swap.tcl

The threshold rounds (flow/eco_vt.tcl), which swap cells between threshold flavours and route nothing again, are part
of the flow.
