.. ---------------------------------------------------------------------------
.. pnr_first.rst   first full-size place and route of both variants
.. ---------------------------------------------------------------------------

==========================================
First Full-Size Place and Route
==========================================

1 Runs
======

The RTL of commit 6ae8ce2 was synthesized with the flow's command line
(``synth_ecp5 -top mtd_top -nowidelut``) and placed and routed with
``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/mtd.lpf
--placer static --router router2 --seed 1 --ignore-rel-clk``, the committed
seed and options, with no allow-fail or allow-unconstrained option. A second
run of variant A used ``--placer heap`` with everything else the same, to
see whether the failures follow the placer. The variant B runs had not
finished routing when this record was written, so B has synthesis figures
only. The picture ``placement_A.png`` shows the heap run of variant A,
because the flow deletes the outputs of a run that fails timing and keeps
only its log. Red is the matcher, blue the fitter, yellow the pair buffer and
motion unit, green the segmenter and grey the shell.

2 Cause and Fix of the Routing Failure
======================================

The first attempts used the default router. On an earlier state of the RTL,
router1 still had 132,000 overused wires after 140,000 iterations and 40
minutes, while router2 finished the same placement in 8 minutes. The flow now
uses router2. A later state of the RTL then failed to converge with router2
as well, with the overuse growing again after iteration 100. The picture of
the earlier run showed the shell spread over the whole upper half of the
device, and the shell then held about 13,000 registers, 5,000 of them in the
box table of video out, which crossed from the system to the video clock six
times at 726 bits. Video out now draws the first eight boxes, the table is
374 bits, and the run of 6ae8ce2 routed in 477 seconds.

3 Results
=========

The utilization of both variants is listed below, against the device totals.

===================  ==========  ==========  ==========
Resource             A           B           Device
===================  ==========  ==========  ==========
TRELLIS_COMB (LUT4)  40,947      64,643      83,640
TRELLIS_FF           35,561      54,356      83,640
DP16KD (EBR)         98          148         208
MULT18X18D           67          86          156
===================  ==========  ==========  ==========

The B figures are those of the packer, because B had not finished routing.
Variant B uses 77 percent of the logic cells, above the specification's
planning estimate of 45,000, mainly because each fitter and each segmenter
front end is larger than planned.

The achieved frequencies of variant A are listed below.

===============  ==========  ================  ================
Clock            Target      A, static, s1     A, heap, s1
===============  ==========  ================  ================
pix_clk          89.29 MHz   68.12, fail       49.13, fail
fit_clk          69.44 MHz   84.60, pass       71.59, pass
sys_clk          125.0 MHz   71.51, fail       74.54, fail
cam0_clk         74.25 MHz   82.73, pass       92.79, pass
cam1_clk         74.25 MHz   69.38, fail       77.01, pass
eth_rx_clk       125.0 MHz   173.43, pass      175.35, pass
vid_clk          74.25 MHz   69.99, fail       67.98, fail
clk_25m          25.0 MHz    296.03, pass      304.32, pass
===============  ==========  ================  ================

Hold was not reported by nextpnr in either run. The slack histogram of the
static run has a few hundred endpoints below zero out of about 36,000, with
the worst at -6.0 ns, so the failures are a small number of paths.

4 Worst Paths and Their Causes
==============================

Every worst path is dominated by routing (11 to 18 ns of routing against 1 to
4 ns of logic), and each crosses between the shell and a core or spans a
large part of the shell. The worst paths of the static run are these::

    sys_clk   13.98 ns  eth receive request register -> register decode -> bus_read_data
    pix_clk   14.68 ns  segmenter list multiplexer -> list port FIFO enable
    vid_clk   14.29 ns  video h counter -> box outline compare -> outline register
    cam1_clk  14.41 ns  hsync sample -> frame_bad -> frame_start (fan-out 4.4 ns)
    fit_clk   11.82 ns  composed matrix register -> multiplier operand

The fixes that follow from them are known but not yet made: a request
register at the input of the register file, a register slice on the list and
SDRAM request outputs of each core, a video position counter that runs one
pixel ahead so the outline compare starts from registers, and a register on
frame_start in the camera capture. The heap run's worst pixel path starts at
the pixel-domain reset and ends at the stream register of the frame writer,
which shows a reset used as data in that path.

5 What Failed or Went Unchecked
===============================

Variant A fails timing on the pixel, system and video clocks and, on the
static placer, on camera 1. Variant B was not routed in time for this record.
Only seed 1 was run. Hold, the crossing bounds and the I/O timing were not
checked on these runs. The bitstream was not packed, because a run that fails
timing stops the flow before ecppack.
