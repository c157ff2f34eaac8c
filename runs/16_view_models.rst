=====================================================================
Run 16: timing models from the port transitions, on run 15's database
=====================================================================

1. What ran
===========

.. code-block:: text

   # fresh clone of 410375c, build/ a copy of run 15's build folder, 8 threads
   make signoff SIGNOFF_FLAGS=--record

   # fresh clone of 0ae77dd, build/ linked to run 15's build folder
   make rate-mux-sweep RATE_MUX_JOBS=4

   # run 15's checkout (a3eda07) and build, sign-off 1.6d
   signoff run signoff/shispare_la.toml --only equiv -j 4 --out <own folder>

Commit 8a7e4ff changes how the Liberty views are written (section 2), and 410375c keys the simulation rules on
content. No flow stage up to the final database changed, so make signoff kept every stage of run 15 by its content
hash, wrote the views again and reran the sign-off command and every own check, in 101 minutes. The figures of the
sign-off report equal those of run 15, and runs/signoff.csv came out unchanged.

2. Cause of run 15's view check failure
=======================================

In run 15 the scan_shift model read every scan_out max slack 8.5 to 9.0 ps above the flat block at SS. The
path report of scan_out[7] in the flat block and in an OpenSTA session with the model showed where: the model's
clock-to-output arc was 825.16 ps at the top against 833.98 ps from the scan_clk port in the block. The session that
wrote the model called set_drive 0 on every input after reading the model SDC, which replaced the transition that
the SDC sets on each port (21.78 ps on scan_clk at SS) with an ideal edge, and the first clock buffer behind each
clock port was about 6 ps faster for it. Every clock-to-output arc of every view was short by that much, and the
output max slacks of the mode_a and mode_b views read 4 to 11 ps high at SS as well, within the tolerance of 8 ps.

Without set_drive 0 the arcs take the port transitions. Two further points were read on the same database:
write_timing_model sets the port loads aside and recomputes, and a session that has timed the design before it
counted the 10 fF load into the scan_out[7] table twice (28.5 ps more); views.tcl times nothing before it. The
view check's tolerance is now 5 ps.

3. Verdict and own checks
=========================

The sign-off command ended in SIGNOFF OPEN: 27 groups passed and equiv is open on its tool row, as in run 15. Every
own check passed except clock-report (core_clk at SS, figures as in run 15) and mode-switch-netlist (no data error,
steady mode A high/low 445.69/443.21 ps at SS and 444.17/444.73 ps at FF, as in run 15).

make check-views passed. The largest difference of a model's port slack from its expected range is listed below.

.. code-block:: text

   mode        corner ports sampled outside  port                   side     block     model     known
   mode_a      SS       483      20    1.61  trace_down_data[56]    max    257.674   259.285      0.00
   mode_a      FF       483      20    1.48  trace_down_data[56]    max    360.444   361.923      0.00
   mode_b      SS       483      20    1.61  trace_down_data[56]    max    257.674   259.285      0.00
   mode_b      FF       483      20    1.48  trace_down_data[56]    max    360.444   361.923      0.00
   scan_shift  SS       492      20    2.55  scan_out[7]            max   2547.010  2549.556      0.00
   scan_shift  FF       492      20    1.77  scan_out[7]            max   2711.790  2713.561      0.00

make check-views-fault failed the check, as it must, on a LEF with trace_up_valid moved by 1 um and on a copy of the
SS scan_shift model whose scan_out[7] clock-to-output arcs are 10 ps early (2560.06 ps with the model against
2547.01 ps in the block). The SS mode_a model now reads trace_up_ready setup at 100.7 ps, against 76.9 ps flat
(run 15's model: 101.2 ps).

4. Equivalence proof with sign-off 1.6d
=======================================

The equiv group of sign-off 1.6d on run 15's database passed ports, outputs (164), clocks, resets and macro inputs
and again left the next states of u_down.u_crc.verdict_pass and u_up.u_crc.verdict_pass undecided (47 s). The tool
row stands.

5. Rate mux cells
=================

make rate-mux-sweep read the core_clk distortion at u_rate_mux.u_join/Y on run 15's final database with its
extraction, set up as the mode-switch bench's SDF is written. As built it gives -1.241 ps at SS and +0.280 ps at FF,
the figures of the netlist bench (half a clk_a period less the high phase). Of 2,700 choices of the clk_a port buffer
(BUFx2, BUFx3, BUFx4, BUFx4f) and of u_gate_a and u_join (NAND2xp5, xp67, x1, x1p5, x2), each in LVT, RVT and SLVT,
none lies within the 0.04 ps that the limit of 444.4 ps leaves at both corners. The best ten are in
runs/16_rate_mux_sweep.txt; the best, a BUFx2 SLVT port buffer with both stages NAND2x2 SLVT, reads +0.056 ps at SS
and +0.108 ps at FF. Threshold swaps at the drawn sizes reach 0.453 ps at best. Any size change moves pins and needs
the four nets routed again, so no ECO was made; the miss stays in signoff/pending.
