.. ---------------------------------------------------------------------------
.. pnr_seventh.rst   seventh place-and-route pass, the row division
.. ---------------------------------------------------------------------------

==================================
Seventh Place-and-Route Pass
==================================

1 Cause and Fix
===============

No seed of variant B routed in the release 1.0 run. On seed 2 the router's
overuse gathered in columns 40 to 63 and rows 16 to 31, where channel 0's
segmenter back end and fitter solver lay among the host and video units
(``runs/release_1_0.rst`` section 4.2). Channel 0 took rows 0 to 68 and so
needed block RAM row 22 and multiplier rows 10 and 34, which lie inside the
shell's rows. The list port FIFOs that the segmenter back ends feed are held
by the lock in row 22 at columns 58 to 71, in the middle of that block.

The floorplan now divides the device in rows (``doc/floorplan.rst``
sections 1 and 1.1). The host and video units take rows 0 to 20, beside the
Ethernet and video banks. The channel cores take rows 23 to 95, which hold
block RAM rows 46, 70 and 82 and multiplier rows 34 and 58, and the two
channels of B take columns 0 to 70 and 56 to 126 of those rows. The lock was
kept, because every block RAM it holds lies in or beside the region of its
unit. Both variants are placed by the static placer.

The routed runs of the new floorplan then missed the system and pixel
clocks on paths of a few kinds, each mostly routing. Five of them were
logic structures that the RTL could change without a change of function,
and they were changed in commits 8a2b0be and a165465.

=====================================  ==========================================  ==============================================
Path                                   Cause                                       Change
=====================================  ==========================================  ==============================================
SDRAM write port level, frames-        synthesis shares the nested parities of a   each binary bit a parity of its own in a kept
without-bank count (sys)               gray decode into a chain of one LUT a bit,  module (``mtd_gray_decode``), a tree of two
                                       9 to 10 levels                              LUT levels
First-use record crossing (sys)        the handshake's destination load enable     the new request is registered first, so the
                                       was a decode of the synchronizer and the    enable is a register (``mtd_handshake``)
                                       acknowledge, 70 columns from its data
Video I2C master (sys)                 the tick compares fed the sequencer, 10     each compare a register loaded from the next
                                       LUT levels                                  tick (``mtd_i2c_master``)
Good-frame crossing (pix)              both writers' tags compared and loaded in   the tags registered beside the crossing, and
                                       one clock across 27 rows                    the load taken from a register
Labeller climb (pix)                   the table address was selected by the       the climb flag a register loaded with stage 2
                                       compare of stage 2, 7 LUT levels and a      (``mtd_seg_back_label``)
                                       block RAM setup
=====================================  ==========================================  ==============================================

In set 3 the gray decode was a parity per bit inside the FIFO itself, and
the frames-without-bank count, which was already written that way, still
gave a chain of 9 LUTs, so the parities were moved into kept modules.

Every change keeps each output of its unit in every clock, apart from the
handshake and the good-frame crossing, which take one and two clocks longer
to deliver. The unit testbenches of the camera, video, register bus, pair
buffer, motion unit, control, SDRAM, Ethernet, segmenter back end and
segmenter, and the top-level testbench's CI scenarios, passed on the changed
RTL in the working tree. The crossing check's cases were made again from the
changed ``rtl/mtd_cdc.v``, and its self-test passed.

2 Sets of Runs
==============

Each set below was placed and routed on seeds 1 to 4 through the watch of
``flow/pnr_watch.py`` with the command line of ``flow/flow.mk``, without its
bitstream configuration and SDF outputs. Sets 1 and 2 used the netlists of
release 1.0 and the later sets the netlists of their commits.

=====  ==========================================================================
Set    Floorplan and RTL
=====  ==========================================================================
1      first row division, host and video regions to row 22, release RTL; A by
       the heap placer on seeds 1 to 4 and by the static placer on seeds 1 to 4
2      host and video regions to row 20 with their block RAM sites of row 22
       added to the same region
3      the block RAM sites in a second region; the RTL changes of section 1 but
       the labeller's, with the gray decode written as one parity a bit in one
       module, a state of the working tree that was not committed
4      regions of the transmitter and the receiver, first-use records in no
       region, writer 0 from row 23
5      set 4 without the transmitter and receiver regions (commit d772236)
=====  ==========================================================================

The outcome of each run is listed below with the achieved frequency of
each clock in MHz, the target in the heading. A clock below its target is
marked with an asterisk. Stopped runs are listed with their reason.

=======  ======  ======  =======  ======  ======  ======  ======  ==========================================
Run      pix     fit     sys      vid     cam0    cam1    eth_rx  Outcome
         89.29   69.44   125.00   74.25   74.25   74.25   125.00
=======  ======  ======  =======  ======  ======  ======  ======  ==========================================
1 A s1   94.86   80.78   112.21*  110.74  112.36  107.22  195.12  static, routed at iteration 42
1 A s2   89.44   75.15   128.72   114.22  106.81  114.65  185.94  static, routed at iteration 73, hold 0.000
1 A s3   83.21*  83.08   120.96*  107.43  110.83  99.31   190.73  static, routed at iteration 59
1 A s4   92.57   85.31   122.76*  115.21  115.15  93.32   197.51  static, routed at iteration 42
1 B s1   -       -       -        -       -       -       -       legalised in about 13 minutes, stopped at
                                                                  iteration 45, overuse 1,086, lowest 542 at
                                                                  iteration 27
1 B s2   -       -       -        -       -       -       -       stopped by hand after 15 minutes in
                                                                  legalisation
1 B s3   85.79*  85.59   98.36*   112.52  115.75  105.90  155.84  routed at iteration 52
1 B s4   -       -       -        -       -       -       -       stopped by hand after 15 minutes in
                                                                  legalisation
3 A s1   100.43  76.46   95.65*   103.12  111.12  112.33  171.23  routed at iteration 61
3 A s2   93.67   74.11   129.05   107.31  118.23  105.00  170.33  routed at iteration 88, every check passed
3 A s3   99.34   81.00   112.44*  115.92  104.99  106.89  182.55  routed at iteration 63
3 A s4   89.50   77.20   113.80*  102.88  107.99  115.89  193.99  routed at iteration 80
3 B s1   -       -       -        -       -       -       -       stopped by hand after 30 minutes in
                                                                  legalisation
3 B s2   -       -       -        -       -       -       -       the same
3 B s3   68.22*  89.94   108.90*  108.72  98.18   80.41   184.77  routed at iteration 76
3 B s4   91.41   95.65   121.20*  109.51  117.87  94.07   175.59  routed at iteration 42, hold 0.000
5 A s1   99.02   75.39   116.67*  109.40  111.05  117.47  170.79  routed at iteration 92
5 A s2   89.26*  81.18   110.74*  104.72  115.26  107.86  184.26  routed at iteration 55
5 A s3   80.99*  99.28   129.13   103.97  99.48   94.96   188.47  routed
5 A s4   104.25  81.34   126.77   103.52  99.58   109.83  186.53  routed at iteration 37, every check passed
5 B s3   82.73*  84.90   101.35*  116.27  110.49  100.53  140.69  routed at iteration 47
=======  ======  ======  =======  ======  ======  ======  ======  ==========================================

The heap placer of set 1 took 150 to 200 s an iteration to legalise A,
against 5 to 10 s in the release, and was stopped after 10 to 18
iterations. The static placer placed and routed A in 7 to 13 minutes, and
its wire length after legalisation was 344,135 to 377,659 against 423,889 to
470,076 of the heap placer in the release, so A moved to the static placer.
In set 2 the annealer after legalisation took ten minutes an iteration on
every run, with the block RAM sites added to the logic region, and the set
was stopped. In set 4 every placement of both variants stayed in
legalisation without output and was stopped (``doc/floorplan.rst`` section
5.1).

Variant B routed on 4 of the 9 runs that reached the router, against none
of 4 in the release, and the routed runs reached zero overuse at iteration
42 to 76. The release runs of B fell to a lowest overuse of 167 to 1,666
before they diverged. B's legalisation took under 6 minutes on 4 seeds and
13 to over 30 minutes on the others.

3 Worst Paths
=============

The worst paths of the misses are listed below from nextpnr's report. Each
is mostly routing.

=======  =====  ========  ===============================================================
Run      Clock  Path      From and to
=======  =====  ========  ===============================================================
1 A s1   sys    8.91 ns   write port 0 FIFO pointer to its decode, 10 LUTs (fixed)
1 A s3   sys    8.27 ns   video I2C master tick to its step register, 10 LUTs (fixed)
1 A s3   pix    12.02 ns  motion unit's pixel reset stage to the record crossing's 300
                          data registers, 11.20 ns of routing
1 B s3   sys    10.17 ns  first-use crossing acknowledge to its data enable (fixed)
1 B s3   pix    11.66 ns  labeller climb of channel 1 (fixed)
3 A s1   sys    10.46 ns  transmitter flags to the enable of the 336-bit header register
3 A s3   sys    8.89 ns   the same
3 A s4   sys    8.79 ns   frames-without-bank decode chain (fixed)
3 B s3   pix    14.66 ns  first-use record of camera 1, placed in the host region at
                          column 4 while its stream comes from column 81
3 B s3   sys    9.18 ns   receiver reset stage at column 70 to a receiver register at
                          column 7
3 B s4   sys    8.25 ns   MDIO busy flag through one LUT 42 columns away
5 A s1   sys    8.57 ns   receiver request logic spread over columns 28 to 53
5 A s2   sys    9.03 ns   camera 1 capture reset stage to its heartbeat synchronizer,
                          8.21 ns of routing
5 A s3   pix    12.35 ns  labeller climb (fixed)
5 B s3   sys    9.87 ns   register file's crossing to channel 1, source valid at
                          column 5 and its LUT at column 75
5 B s3   pix    12.09 ns  dilation filter register of channel 1 placed 40 tiles from its
                          logic
=======  =====  ========  ===============================================================

The paths marked as fixed were changed in the RTL, as section 1 lists. The
others are cells that the static placer left far from the rest of their
logic, a reset stage or a wide enable whose loads spread, and the
transmitter's header enable, which a region could not hold (``doc/floorplan.rst``
section 5.1).

4 Closure Runs
==============

4.1 Runs
--------

Commits a165465 (set 6) and 344ba15 (set 7) were each cloned into an empty
folder with an empty ``build/`` and built with ``make pnr-all``, which ran
synthesis, place and route of both variants on seeds 1 to 4 side by side,
the report, region, crossing, hold and I/O checks and the packing of each
run, and the shell check of each seed. Commit 344ba15 adds the transmitter
change of section 5 and takes the configuration crossings out of the host
region. The netlist of A synthesized in the clean clone of a165465 equals
that of the same RTL in the working tree (SHA-256 0c87a67c...).

The outcome of each run is listed below in the form of section 2.

=======  ======  ======  =======  ======  ======  ======  ======  ==========================================
Run      pix     fit     sys      vid     cam0    cam1    eth_rx  Outcome
         89.29   69.44   125.00   74.25   74.25   74.25   125.00
=======  ======  ======  =======  ======  ======  ======  ======  ==========================================
6 A s1   100.63  72.46   105.55*  104.29  103.51  117.23  165.81  routed at iteration 75
6 A s2   102.66  87.08   125.33   105.73  119.90  102.92  185.08  routed at iteration 45, every clock met
6 A s3   90.97   74.23   111.45*  111.07  109.77  109.96  193.72  routed at iteration 52
6 A s4   90.50   84.37   117.22*  113.95  117.47   96.79  186.92  routed at iteration 46
6 B s1   87.15*  92.23   103.56*  113.44  104.98  99.51   158.10  routed at iteration 53
6 B s2   88.31*  86.09   102.02*  108.14  105.08  91.47   178.00  routed at iteration 67
6 B s3   83.51*  78.55   104.24*  105.65  93.35   87.21   196.81  routed at iteration 74
6 B s4   90.33   78.95   95.44*   117.03  103.76  93.60   164.85  routed at iteration 69
7 A s1   89.40   82.03   121.82*  103.59  113.37  108.75  140.00  routed at iteration 44
7 A s2   79.24*  79.49   116.28*  101.08  103.83  120.83  180.57  routed at iteration 51
7 A s3   93.16   86.39   118.50*  107.02  103.75  103.84  185.43  routed at iteration 59
7 A s4   87.99*  82.41   111.11*  96.79   118.08  116.93  199.08  routed at iteration 44
7 B s1   75.05*  87.44   113.29*  107.79  109.61  95.16   181.16  routed at iteration 117
7 B s2   89.77   76.53   109.79*  115.42  104.25  95.65   177.05  routed at iteration 75
7 B s3   83.10*  85.96   108.85*  115.19  98.13   92.77   183.82  routed at iteration 76
7 B s4   93.63   88.87   113.03*  103.77  106.80  87.64   185.91  routed at iteration 61
=======  ======  ======  =======  ======  ======  ======  ======  ==========================================

Every run of both sets routed. A seed 2 of set 6 met every clock, and no
other run met every clock. Variant B missed the system clock by 12 to 30
MHz on every run and the pixel clock by up to 14 MHz on six of eight. The
static legalisation of B ended 4.5 to 28 minutes after the start of each
run, against the watch's limit of 30 minutes without output. The packed
designs of set 6 take 37,731 logic cells and 33,642 flip-flops in A and
57,620 and 50,080 in B, with 102 and 151 EBR and 67 and 74 multipliers.

4.2 Checks
----------

The checks of each run are listed below. A dash marks a check that passed.

=======  ===============================  ======================  ===========  ================
Run      Region                           Crossing                Hold (ns)    Shell (seed)
=======  ===============================  ======================  ===========  ================
6 A s1   request flag at X91/Y4           X55 a 8.139 of 8.000    0.009        failed
6 A s2   -                                - (1.158)               0.009        passed
6 A s3   -                                - (1.528)               0.009        passed
6 A s4   -                                - (1.171)               0.009        passed
6 B s1   -                                - (0.145)               0.000 fail   see A s1
6 B s2   -                                X15 a 8.807 of 8.000    0.009        see A s2
6 B s3   -                                X55 a 8.110 of 8.000    0.009        see A s3
6 B s4   -                                - (0.156)               0.002        see A s4
7 A s1   -                                - (1.329)               0.009        passed
7 A s2   -                                - (1.363)               0.009        passed
7 A s3   -                                - (1.335)               0.009        failed
7 A s4   -                                - (0.961)               -0.225 fail  passed
7 B s1   -                                - (0.111)               0.009        see A s1
7 B s2   -                                - (0.146)               0.009        see A s2
7 B s3   request flag at X88/Y21          - (0.619)               0.009        see A s3
7 B s4   -                                - (0.797)               0.009        see A s4
=======  ===============================  ======================  ===========  ================

The crossing column gives the smallest margin in ns where every row is
within its bound. It is that of X55, the camera 1 SDA synchronizer, on
every run. The I/O timing check passed on all 16 runs with every margin
positive and the smallest, 0.150 ns, on the RGMII transmit data, which
rests on assumed figures. Every run was packed. The shell check held the
287 hard cells on one site in both images on every seed, and it failed on
seed 1 of set 6 and seed 3 of set 7 only because the register bus's request
flag lay one tile outside the host region in one image. The report lines
of the shell check of seed 4 of set 6 begin as below.

::

    Shell cells of build/A/pnr_seed4.json (A) and build/B/pnr_seed4.json (B) by name
    Type              identical  different     only A     only B
    DCCA                      8          0          0          0
    DP16KD                   19          0          0          0
    EHXPLLL                   1          0          0          0
    IOLOGIC                  76          0          0          0
    SIOLOGIC                 39          0          0          0
    TRELLIS_COMB              7       7861       5584       5611
    TRELLIS_FF               12      10924       1983       1983
    TRELLIS_IO              144          0          0          0
    TRELLIS_RAMW              0         95          0          0

The worst system paths of set 7 were the SDRAM arbiter's request choice
(A s1, 8.21 ns, and B s1, 8.83 ns), the reset stage of a camera capture to
a synchronizer of its system side (A s2, 8.60 ns, 7.78 ns of routing), a
camera health reset stage (A s3, 8.44 ns), the transmitter's reset stage to
a flag copy at column 8 (A s4, 9.00 ns) and the receiver's window register
to its write address 51 columns away (B s3, 9.19 ns). The transmitter's
header enables, the worst system path of three runs of set 6, are no
longer among them.

5 Before and After
==================

The figures of the release and of the closure runs are compared below.

===========================================  ======================  ======================  ======================
Figure                                       Release 1.0 (aea452e)   Set 6 (a165465)         Set 7 (344ba15)
===========================================  ======================  ======================  ======================
Runs routed of 8                             2                       8                       8
B runs routed of 4                           0                       4                       4
B lowest overuse, iteration                  167 to 1,666, 20 to 36  0, 53 to 74             0, 61 to 117
Runs meeting every clock                     0                       1 (A s2)                0
Best system clock, A / B (MHz)               121.52 / -              125.33 / 104.24         121.82 / 113.29
Best pixel clock, A / B (MHz)                89.19 / -               102.66 / 90.33          93.16 / 93.63
Wire length after legalisation, A            423,889 to 470,076      339,121 to 377,015      346,907 to 357,532
Wire length after legalisation, B            583,568 to 600,676      582,863 to 610,926      557,706 to 570,648
Logic cells and flip-flops, A                37,611 / 33,536         37,731 / 33,642         37,738 / 33,654
Logic cells and flip-flops, B                57,532 / 49,971         57,620 / 50,080         57,607 / 50,092
Shell check passing, of 4 seeds              0                       3                       3 (4 at 015015b)
===========================================  ======================  ======================  ======================

The wire length of A in the release is the heap placer's last legal figure.

6 What Failed or Went Unchecked
===============================

No commit closes both images, and only one run of the 24 closure runs meets
every clock. The committed seed of the flow stays 1, which closes neither
image at 344ba15 or 015015b. The sets 1 to 5 were run in the working tree with the
netlists named in section 2 and without bitstream configuration and SDF
outputs, so only their clock figures and some check results are recorded.
The cells that the static legaliser placed again in the stalled runs were
not identified. The RTL changes were checked by the unit testbenches, the
top-level CI scenarios, the slow scenarios and the four-state runs of
344ba15, and the transmitter change also by a differential run of 200,000
clocks against the old transmitter with random requests, in which no pin
and no ready output differed. The full-length runs, the line coverage, the
netlist smoke test and the per-unit utilization were not repeated on the
changed RTL. No router or placer option was changed.

After the closure runs, the pre-route repair was given a fallback to the
nearest wholly free slice (``doc/floorplan.rst`` section 5). B seed 3 of the
344ba15 netlist was placed again with it through the watch, with the same
wire length after legalisation (568,625) and so the same placement up to
the repair. It left no cell outside its region, and the region check
passed.

4.3 Runs of 015015b
-------------------

Commit 015015b, which holds the fallback, was built with ``make pnr-all``
from a fresh clone as set 8. Its netlists equal those of 344ba15, and seven
of its eight runs repeated those of set 7 to every clock figure and check.
B seed 3 routed at iteration 90 with pix 89.05, fit 83.79 and sys 111.27
MHz, no cell outside its region, and X55 at 8.449 ns of its 8.000 ns bound.
The region check passed on all 8 runs, the shell check on seeds 1 to 4,
the crossing check on 7 (not B seed 3), the hold check on 7 (not A seed 4,
-0.225 ns) and the I/O check on all 8. Every run was packed.

The placement pictures ``runs/placement_A.png`` and ``runs/placement_B.png``
show A seed 2 of set 6 and B seed 4 of set 7, drawn by
``tools/placement_png.py`` with the region outlines of ``flow/floorplan.py``.
