.. ---------------------------------------------------------------------------
.. full_length.rst   full-length top-level runs of both variants
.. ---------------------------------------------------------------------------

==========================================
Full-Length Runs of Both Variants
==========================================

1 Runs
======

The top-level testbench ran both variants at full size and at the stated
rates, with the statistics of the full-length runs switched on. Variant A
takes one 1920 x 1080 camera in 2,200 x 1,125 clocks at 74.25 MHz. Variant
B takes two 1280 x 720 cameras in 3,300 x 750 clocks at 74.25 MHz, offset by
+150 and -120 ppm with a wander of 60 and 45 ppm, as in the drifting-clock
scenario of the CI set. Every pair set, fit, composed map and detection list
was compared with the model, frame by frame.

The runs were made on commit eec2c54 with ``make -f tb/tb.mk tb-top-long``,
which builds both variants, runs the three scenarios side by side and writes
``build/tbtop/long/summary.txt``. The camera-stop scenario was lengthened to
16 frames in a8ee979 and run again alone with ``make -f tb/top/top.mk
top-scenario-B-full_b_camera_stop``. The RTL of both commits is that of
7c99c46. The scenarios are listed below.

======================  =======  ======  ============================================================
Scenario                Variant  Frames  Content
======================  =======  ======  ============================================================
full_a12                A        20      frames 0 to 11 at 1,024 hypotheses, 12 to 19 at 4,096
full_b12                B        20      both channels, frames 0 to 11 at 1,024, 12 to 19 at 4,096
full_b_camera_stop      B        16      camera 1 stops for 25 ms after row 360 of frame 3 and sends
                                         400 rows as frame 8, 1,024 hypotheses
======================  =======  ======  ============================================================

The reference distance is the default of 3, so the chain reaches k_e = 3 at
camera frame 6, after six earlier good frames. The hypothesis count was
raised by a register write in frame 11, which the matcher takes at the start
of frame 12.

The closing lines of the runs are these::

    PASS full_a12: 478 passed, 0 failed (exit 0, 3094 s)
    PASS full_b12: 773 passed, 0 failed (exit 0, 4397 s)
    PASS full_b_camera_stop: 608 passed, 0 failed (exit 0, 3210 s)
    3 runs, 0 with misses

2 Latency
=========

Latency runs from the last pixel of a frame at the camera pins to the last
bit of its detection datagram at the RGMII pins. The worst figures over all
lists of each channel and hypothesis count are listed below, with the
specification's budget.

=========================  ======  ==========  ==========  ==========  ==========
Run, channel               Lists   Mean (ms)   Worst (ms)  Budget      Limit
=========================  ======  ==========  ==========  ==========  ==========
A, 1,024 hypotheses        12      20.22       24.23       35.8 ms     50 ms
A, 4,096 hypotheses        8       26.20       26.22       41.7 ms     50 ms
B ch 0, 1,024              12      14.72       17.72       32.9 ms     50 ms
B ch 0, 4,096              8       22.06       22.75       48.1 ms     50 ms
B ch 1, 1,024              12      13.68       16.59       32.9 ms     50 ms
B ch 1, 4,096              8       17.82       18.58       48.1 ms     50 ms
=========================  ======  ==========  ==========  ==========  ==========

The means include the lists of the first two frames, which are not
segmented. In A the fit took 0.77 to 0.84 ms at 1,024 hypotheses and 2.79
to 2.83 ms at 4,096, and every segmentation took 23.22 ms, which is the full
pixel rate. In B the two segmentations of a frame period took 12.1 to
15.3 ms each, because the two segmenters share the SDRAM.

3 SDRAM Traffic and Overfetch
=============================

The traffic is counted at the arbiter in bins of 1,024 system clocks and
checked against the data beats at the SDRAM pins, which agree to 0.1 MB/s.
The steady window runs from the start of camera frame 7, the first after the
first list at k_e = 3, to the start of the last camera frame. A clock is busy
while the arbiter holds a command for the controller or a data word moves,
and the busy efficiency is data words over busy clocks. The figures are
listed below.

=====================================  ==========  ==========  ==========
Figure                                 A           B           Budget A
=====================================  ==========  ==========  ==========
Camera writes (MB/s)                   62.2        55.3        62.2
Video reads (MB/s)                     62.2        27.6        62.2
Segmenter reads (MB/s)                 185.1       163.6       217.8
Total, steady window (MB/s)            309.5       246.5       342.2
Total, bins with segmenter reads       394.5       412.5
Busiest millisecond (MB/s)             398.1       452.8
Busy efficiency, steady window         0.898       0.907       0.70
Busy efficiency, saturated bins        0.884       0.893       0.70
Reference overfetch, mean              0.990       0.973 (0)
                                                   0.990 (1)
Reference overfetch, worst             0.998       0.998       1.25
=====================================  ==========  ==========  ==========

The saturated bins are those in which the arbiter held a command in 90
percent of the clocks or more (15,058 bins in A, 18,109 in B). A busy
efficiency of 0.884 gives 442 MB/s, above the 350 MB/s that the budget
assumes at 70 percent. The A total stays below the 342.2 MB/s budget
because the measured overfetch is 0.99, not the bound of 1.25. Part of each
reference falls outside the frame under the pan, and the rotation of 0.1
degree makes the strip cache reuse nearly every segment. The bound itself
is therefore not approached at full size in these runs.

4 FIFO Fill
===========

Every dual-clock FIFO, the video line FIFO, the burst queue of the frame
writers, the transmit payload buffer and the segmenter's internal FIFOs were
probed for their true fill and for writes while full. No word was lost in
any run, and video out never underflowed (20 video frames in each run, 18
shown, the first two before any good frame). The peaks of the shell FIFOs
are listed below.

====================================  ======  ==========  ==========
FIFO                                  Depth   Peak A      Peak B
====================================  ======  ==========  ==========
Camera FIFO, camera 0 / 1             16      3 / 0       3 / 3
Frame writer burst queue, 0 / 1       2       1 / 0       1 / 1
Write port data, 0 / 1                512     16 / 0      25 / 21
Write port requests, 0 / 1            16      1 / 0       1 / 1
Segmenter port requests, 0 / 1        16      16 / 0      16 / 16
Segmenter port data, 0 / 1            512     203 / 0     259 / 480
Video port requests                   16      16          16
Video port data                       512     120         192
Video line FIFO                       1,024   1,024       1,024
Detection list FIFO, 0 / 1            1,024   20 / 0      16 / 16
Ethernet receive FIFO                 16      3           3
Ethernet transmit payload             140     20          16
====================================  ======  ==========  ==========

The FIFOs at their depth are filled on purpose. The video reader and the
segmenter ports request only while the FIFO behind them has room for every
word in flight, and the router's kind FIFO, the frame word FIFO and the
scouts' fetch FIFOs of the segmenter stop their writers with a room flag.

5 Camera Loss in Variant B
==========================

Both losses of camera 1 were flagged within two frames, in the first status
datagram after each, by the line time-out. The lines of the 16-frame run
(a8ee979) are these::

    channel 1: clock_stop at 117374.303 us flagged in status 4 (reason 1, causes 0x02) after 72.661 us
    channel 1: short_frame at 285784.297 us flagged in status 11 (reason 1, causes 0x02) after 45.459 us
    channel 0: 16 whole camera frames, 16 kept as good frames
    channel 1: 13 whole camera frames, 13 kept as good frames

Camera 1 resumed on the next whole frame after each loss without a register
write. Its chain started again from k_e = 0 at camera frames 5 and 9 and was
back at k_e = 3 at frame 15. Camera 0 kept all 16 lists (worst latency
17.72 ms), camera 1's 13 lists stayed within 16.59 ms, and video out showed
every frame after the first good one without an underflow.

The first run of this scenario (eec2c54, 14 frames) passed its 540 checks,
but the summary failed it, because camera 1 then had only 11 whole frames
and reached only k_e = 2 after the short frame. The scenario was lengthened
to 16 frames for that reason.

6 Simulation Rate
=================

The three runs went side by side on a machine shared with other jobs (load
average 21 to 33 on 15 cores). The wall time per simulated frame period,
taken after the first frame, is listed below.

======================  ==================  ==================
Scenario                Seconds a frame     Wall time
======================  ==================  ==================
full_a12                146.9               51.6 min
full_b12                211.4               73.3 min
full_b_camera_stop      225.7 (14 frames)   54.4 min
full_b_camera_stop      196.6 (16 frames)   53.5 min, alone
======================  ==================  ==================

The whole target took 76.2 minutes with the 14-frame camera-stop run.
Variant A alone, on an idle machine, ran at 122 s a frame without
segmentation.

7 Runs on the Place-and-Route RTL
=================================

The three runs were repeated with ``make -f tb/tb.mk tb-top-long`` on commit
2e6f401, whose RTL is that of the third place-and-route runs. Between
7c99c46 and 2e6f401 the fitter of B changed to three lanes and a serial
solve, video out draws every box of a list, the SDRAM write port drains
granted bursts at a reset and the I2C and MDIO masters were added. Every run
passed, with every pair set, fit and list equal to the model's, and the
summary closes with ``3 runs, 0 with misses``. The main figures are listed
below.

=====================================  ==========  ==========  ==========
Figure                                 A           B           B, stop
=====================================  ==========  ==========  ==========
Checks passed, failed                  500, 0      792, 0      628, 0
Worst latency, 1,024 hypotheses (ms)   25.04       17.93       17.89
Worst latency, 4,096 hypotheses (ms)   29.66       22.95       -
SDRAM total, steady window (MB/s)      309.5       246.5       -
Busy efficiency, steady window         0.868       0.891       -
Busy efficiency, saturated bins        0.855       0.883       -
Reference overfetch, worst             0.998       0.998       0.998
FIFO words lost                        0           0           0
Video underflows                       0           0           0
Loss flagged after (ms)                -           -           0.073, 0.046
=====================================  ==========  ==========  ==========

The A latency rose from 26.22 to 29.66 ms at 4,096 hypotheses, because the
serial solve of this pass makes each fit longer. Every figure stays within
the 50 ms limit and within the specification's budgets. Camera 1 of the
stop run sent a list for the first whole frame after each loss (tags 4 and
8) without a register write, segmented again two frames later and was back
at k_e = 3 at tag 14. Camera 0 kept all 16 of its lists. The runs took 176 s a frame
for A and 259 and 267 s a frame for B, with place-and-route runs on the same
machine.

8 Runs of e10f510
=================

The three runs were repeated with ``make full-long`` on e10f510 from a fresh
clone, whose RTL is that of the tenth place-and-route pass. It holds the
reset sampling mends and the pair buffer's input register, which delays
the handover by one pixel clock. The runs went beside the layout runs, the
coverage run and the netlist runs. Every run passed, and the summary closes
with ``3 runs, 0 with misses``. The main figures are listed below, with the
two channels of B side by side where they differ.

=====================================  ==============  ==============  ==============
Figure                                 A               B               B, stop
=====================================  ==============  ==============  ==============
Checks passed, failed                  500, 0          792, 0          628, 0
Worst latency, 1,024 hypotheses (ms)   25.06           17.75, 17.80    17.56, 17.58
Worst latency, 4,096 hypotheses (ms)   29.73           23.25, 23.29    -
SDRAM total, steady window (MB/s)      309.5           246.5           -
Busy efficiency, steady window         0.868           0.888           -
Busy efficiency, saturated bins        0.855           0.880           -
Reference overfetch, worst             0.998           0.998           0.998
FIFO overruns                          0               0               0
Video underflows                       0               0               0
Loss flagged after (ms)                -               -               0.073, 0.046
Wall time (s)                          9,834           13,031          10,906
=====================================  ==============  ==============  ==============

Every figure is within the 50 ms limit and matches the runs of section 7
within 0.4 ms. The wall time per frame was about three times that of
section 6, because the runs shared the machine with eight layout runs.

9 Runs of f2fbe57
=================

The three runs were repeated with ``make full-long`` from a fresh clone of
59fcbd3, whose RTL and testbench are those of f2fbe57. It holds the list
port mend of the record of the payloads in transit at a pixel reset. The
runs went beside the layout runs of set 21, the coverage run and the
simulation runs. Every run passed, and the summary closes with ``3 runs, 0
with misses``. The main figures are listed below.

=====================================  ==============  ==============  ==============
Figure                                 A               B               B, stop
=====================================  ==============  ==============  ==============
Checks passed, failed                  500, 0          792, 0          628, 0
Worst latency, 1,024 hypotheses (ms)   25.06           17.75, 17.80    17.56, 17.58
Worst latency, 4,096 hypotheses (ms)   29.73           23.25, 23.29    -
SDRAM total, steady window (MB/s)      309.5           246.5           -
Busy efficiency, steady window         0.868           0.888           -
Busy efficiency, saturated bins        0.855           0.880           -
Reference overfetch, worst             0.998           0.998           0.998
FIFO overruns                          0               0               0
Video underflows                       0               0               0
Loss flagged after (ms)                -               -               0.073, 0.046
Wall time (s)                          5,794           8,103           6,445
=====================================  ==============  ==============  ==============

Every figure equals that of section 8 to the digits listed. The list port
mend changes no figure of these runs, because no pixel reset is applied in
them.

10 Notes
========

A 720p camera timing of 1,650 x 750 clocks at 74.25 MHz gives 60 frames a
second. Variant B keeps the required 30 frames a second with 3,300 x 750
clocks, the 720p30 timing of CEA-861, which is what the testbench drives.

The following was not checked. In these runs the picture on the video pins
is not compared with the frame it should show, which the top-level scenario
``video_picture`` does on the small geometries. The loss flag is checked in the status datagrams, and
``cam_status`` is not read. Both hypothesis counts were run in one run per
variant, so the 4,096-hypothesis frames start with the chain already full.
Each scenario ran with one seed, and the overfetch bound of 1.25 is checked
only on these sequences, whose rotation is small. The in-core FIFOs are
reported and checked for lost words, and their depth is not judged.
