.. ---------------------------------------------------------------------------
.. release_1_0.rst   release 1.0 run of make full
.. ---------------------------------------------------------------------------

=====================
Release 1.0 Run
=====================

1 Run
=====

Release 1.0 is commit aea452e. It was cloned into an empty folder with an
empty ``build/`` and built with ``make full``, which ran synthesis, place
and route of both variants on seeds 1 to 4 with every check and pack, the
quality runs, the per-unit utilization, the full-length runs, the slow
top-level scenarios, the netlist runs of S and T, the four-state runs and
the line coverage, in four chains side by side. The run started at 01:23
and ended at 03:24 after 121 minutes, with every target passed but the
place and route, for the misses listed below. The machine was shared with
the routing trials of section 5 and with a first release run of commit
0a8c19b.

The first release run, of commit 0a8c19b, stopped every netlist run at
time zero. The fitter's multipliers use the input and output registers of
the MULT18X18D since commit 75a7dbd, and the project's cell model refused
every registered mode. The netlist runs of ``runs/netlist_smoke.rst`` were
made on a branch without that change. Commit aea452e models the registers,
with their clock, enable and reset selections, and its cell checks fail
when the output register is bypassed. The RTL, the synthesized netlists
(SHA-256 7f8eb9f2... for A and 7400c269... for B) and the flow inputs of
both commits are the same, and every place-and-route run of aea452e
repeated that of 0a8c19b to its last reported figure.

The synthesized netlists are also those of set 6 of the sixth pass
(``runs/pnr_sixth.rst``), so the two differ only by the floorplan of this
pass: the camera regions removed (``doc/floorplan.rst`` section 5.1) and
every run watched for router divergence and silence (section 7 of that
document).

2 Place and Route
=================

The outcome of each run is listed below with the achieved frequency of
each clock in MHz, the target in the heading. A clock below its target is
marked with an asterisk.

=======  ======  ======  =======  ======  ======  ======  ======  ==========================================
Run      pix     fit     sys      vid     cam0    cam1    eth_rx  Outcome
         89.29   69.44   125.00   74.25   74.25   74.25   125.00
=======  ======  ======  =======  ======  ======  ======  ======  ==========================================
A s1     80.59*  85.01   97.68*   107.22  96.87   122.10  189.50  routed at router iteration 77
A s2     89.19*  85.40   121.52*  103.25  108.21  116.58  168.52  routed at router iteration 172
A s3     -       -       -        -       -       -       -       stopped at iteration 41, overuse 3,272,
                                                                  lowest 1,612 at iteration 26
A s4     -       -       -        -       -       -       -       stopped at iteration 60, overuse 1,098,
                                                                  lowest 278 at iteration 37
B s1     -       -       -        -       -       -       -       stopped at iteration 43, overuse 1,060,
                                                                  lowest 462 at iteration 28
B s2     -       -       -        -       -       -       -       stopped at iteration 64, overuse 1,044,
                                                                  lowest 264 at iteration 34
B s3     -       -       -        -       -       -       -       stopped at iteration 79, overuse 1,199,
                                                                  lowest 167 at iteration 36
B s4     -       -       -        -       -       -       -       stopped at iteration 32, overuse 3,866,
                                                                  lowest 1,666 at iteration 20
=======  ======  ======  =======  ======  ======  ======  ======  ==========================================

Every stop was made by the watch's divergence rule. Every run passed
strict legalisation, and no run fell silent. The runs took 14 to 29
minutes each. Both routed designs of A use 37,611 logic cells, 33,536
flip-flops, 102 block RAMs and 67 multipliers.

The same netlists were placed in set 6 with the camera regions. The
outcome of both sets is compared below.

==========================  =======================  =======================
Outcome                     Set 6 (camera regions)   Release (no region)
==========================  =======================  =======================
Stalled in a legaliser      3 (A s3, A s4, B s1)     0
Diverged in the router      4                        6
Routed                      1 (A s2)                 2 (A s1, A s2)
Best A pixel clock (MHz)    78.23                    89.19
Best A system clock (MHz)   110.33                   121.52
Routed runs of B            0                        0
==========================  =======================  =======================

3 Checks of the Routed Designs
==============================

The checks of the two routed runs are listed below. The report check fails
on both for the pixel and system clocks of the table above.

=====================  ===================================  ===================================
Check                  A s1                                 A s2
=====================  ===================================  ===================================
Report (every clock)   fails, pix 80.59, sys 97.68 MHz      fails, pix 89.19, sys 121.52 MHz
Region                 passes, 18 cells moved back before   passes
                       routing
Crossing               passes                               passes, smallest margin 1.839 ns
                                                            (``sync_core_sys`` branch)
Hold                   passes, worst 0.009 ns on 80,343     fails, -0.025 ns at
                       same-clock endpoints                 ``shell.transmit.buffer.tile[1]``
                                                            ``.ram.DIA9``
I/O timing             passes, smallest margin 0.150 ns     passes, smallest margin 0.150 ns
                       (RGMII transmit, assumed figures)    (RGMII transmit, assumed figures)
Pack                   bitstream packed                     bitstream packed
=====================  ===================================  ===================================

The shell check of each seed failed, because no run of B wrote a routed
design to compare with. The shell's identity between the images was
therefore not checked on this release. The hold miss of A s2 is a block RAM
data input driven from the band above the block RAM, which the pre-route
hold spacing leaves when no free pair of tiles is near.

The lines below are from the report and hold checks of A s2.

::

    FAIL  report     2 errors
          sys_clk: achieved 121.52 MHz below 125.00 MHz
          pix_clk: achieved 89.19 MHz below 89.29 MHz
    FAIL  hold slack -0.025 ns at shell.transmit.buffer.tile[1].ram.DIA9
          (shell.sys_clk, arrival 0.465 ns, hold 0.028 ns, skew 0.462 ns)

4 Causes of the Misses
======================

4.1 Routed Runs of A
--------------------

The worst paths of the routed runs are listed below from nextpnr's report
(``tools/critical_paths.py``). Routing is 82 to 97 percent of each.

=====  =====  ========  ========  ==========================================================
Run    Clock  Path      Routing   From and to
=====  =====  ========  ========  ==========================================================
A s1   sys    10.24 ns  10.03 ns  register file's reset stage to the enable of
                                  ``line_limit``, the stage far from its loads
A s1   pix    12.41 ns  11.37 ns  camera 1 writer's newest good tag to the good-frame
                                  crossing in the video region
A s2   sys    8.23 ns   6.77 ns   register file's capture data through the threshold
                                  compares to ``pair_2``
A s2   pix    11.21 ns  9.76 ns   channel 0 list data to the list port's block RAM
=====  =====  ========  ========  ==========================================================

The heap placer leaves the bottom quarter of the device empty in A. Rows 72
to 95 of A s2 hold 78 of the 72,126 placed logic cells, so the rest is
placed at about 57 percent of the logic tiles of rows 0 to 71 rather than
45 percent of the device. No pin or region pulls logic downward. The
option ``--placer-heap-beta 0.6`` was given to seeds 3 and 4 to spread the
cells further, and both runs repeated the release runs to the last router
iteration, so the option left the placement unchanged.

4.2 Congestion of B
-------------------

Seed 2 of B was routed again with ``--router2-heatmap``, which repeated the
release run to its stop at iteration 64. At the lowest overuse, iteration
34, 415 of the 527 overused wire uses lay in columns 40 to 63 and rows 16
to 31, where the channel 0 region overlaps the host and video regions of
the shell. The nets on the overused wires were of channel 0's segmenter
back end (124) and fitter solver (106), then of its pair memory (26) and the
fitter's hypothesis registers (17). At the stop the same block held 1,347
of 2,085, with the same units first. The wires were short and medium
fabric wires (H02, V02, H06 and V06), not global or block RAM wires.

Channel 0 must reach block RAM row 22, inside the shell's rows, because its
block RAMs need both rows 22 and 46 of its region, so its segmenter and
solver are pulled into the shell. A region change for this was not tried in
this pass.

5 Routing Trials on the Release Netlists
========================================

The trials below place the release netlists with the release floorplan and
seed and change one router option. The static and heap placements repeat
the release, so each trial differs from its release run in routing alone.

============================  ======  ==========================================================
Trial                         Run     Router trend
============================  ======  ==========================================================
``--router2-alt-weights``     B s1    fell slowly to 1,266 at iteration 130, 1,380 at 190,
                                      stopped by hand
``--router2-alt-weights``     B s2    126 to 260 from iteration 540 to 995, stopped by hand
``--router2-alt-weights``     B s3    about 1,000 from iteration 215 to 350, stopped by hand
``--router2-alt-weights``     A s3    1,432 to 2,029 from iteration 65 to 110, stopped by hand
``--tmg-ripup``               B s1    lowest 597 at iteration 33, stopped by the divergence rule
                                      at iteration 46 with 1,255
``--placer-heap-beta 0.6``    A s3    the release run to the iteration, placement unchanged
``--placer-heap-beta 0.6``    A s4    the release run to the iteration, stopped at iteration 60
============================  ======  ==========================================================

The alternate weights do not diverge but level out above zero, and none
routed in up to 995 iterations. No trial routed a run that the release
left unrouted, so the flow keeps the default router settings.

6 Simulations
=============

The simulation results of the release run are listed below. Every one of
them passed, and the first run of 0a8c19b gave the same figures for every
result that it made.

=========================================  =====================================================
Result                                     Figure
=========================================  =====================================================
Quality bars of the model, A               detection 0.984, false alarms 0.009, motion 1.000
Quality bars of the model, B               detection 0.986, false alarms 0.002, motion 1.000
Slow scenarios                             S 4 of 4 and T 6 of 6 passed
Full-length ``full_a12``                   500 checks passed, worst latency 25.06 ms at 1,024
                                           hypotheses and 29.73 ms at 4,096
Full-length ``full_b12``                   792 checks passed, worst latency 17.81 and 23.31 ms
Full-length ``full_b_camera_stop``         628 checks passed
Line coverage                              A 5,803 of 5,964 lines (97.3 %), B 5,809 of 5,964
                                           (97.4 %)
Four-state run                             S 560 and T 745 signals, none unknown
Netlist smoke test                         ``basic_drift`` S 125 and T 185 checks passed, in 789
                                           and 1,254 s
Per-unit utilization                       Ethernet and register bus 5,279 logic cells,
                                           segmenter 7,834 (A) and 7,735 (B)
=========================================  =====================================================

The summary of the full-length runs begins as below.

::

    Full-length top-level runs of commit aea452e
    PASS full_a12 variant A: 500 passed, 0 failed, 233.6 s a frame
    PASS full_b12 variant B: 792 passed, 0 failed, 315.7 s a frame
    PASS full_b_camera_stop variant B: 628 passed, 0 failed, 319.7 s a frame
    3 runs, 0 with misses

The first run stopped both netlist runs at time zero. Every other target
of both runs gave the same result.

7 What Failed or Went Unchecked
===============================

No run meets every clock. B routed on no seed, so the shell check failed on
every seed and the shell's identity between the images is unchecked on this
release. A s2 misses the pixel clock by 0.10 MHz and fails hold by 0.025
ns. The congestion of B was measured on one seed. The region check, the
crossing check, the hold check and the I/O check ran on the two routed
designs of A only. The trials of section 5 that were stopped by hand had
not met the watch's rules, so their end is the judgement of this record.
In the watch of 0a8c19b, a stop of the watch itself left nextpnr running,
which commit 401d7ad, part of the release, corrects.
