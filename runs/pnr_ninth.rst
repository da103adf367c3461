.. ---------------------------------------------------------------------------
.. pnr_ninth.rst   ninth place-and-route pass, layout of the reset mends
.. ---------------------------------------------------------------------------

==================================
Ninth Place-and-Route Pass
==================================

1 Cause and Fix
===============

The mends of the first line in the VSYNC clock, the I2C bus clear, FSIN and
the reset assertions (records ``camera_i2c_fsin.rst`` and
``reset_assertion.rst``) changed the netlist of both variants, so both were
laid out again with ``make pnr-all`` from a fresh clone, with the committed
LPF, floorplan and shell lock and no allow-fail option. Four sets were
started. Each was stopped as soon as a fault of the RTL showed, and the
next one took the fix.

======  =======  ==========================================================================
Set     Commit   Outcome and fix
======  =======  ==========================================================================
14      1b9712d  A seed 1 missed the system clock at 123.76 MHz on the underflow count's
                 gray decode, which synthesis had shared into a chain of ten LUTs (8.08 ns,
                 5.54 ns routing). f40821d decodes it and the microsecond time through
                 ``mtd_gray_decode``, one parity tree a bit. The set was stopped.
15      f40821d  stopped during placement, because the review of the reset sampling change
                 (design review, section 5) found four faults of the RTL, fixed in 93ff4c6
16      93ff4c6  A seeds 2 and 4 and B seed 2 met every clock. A seed 1 missed the system
                 clock at 110.38 MHz and A seed 3 at 122.93, B seed 3 the system and pixel
                 clocks at 123.99 and 88.50 MHz. The worst system path of A seeds 1, 3 and 4
                 and B seed 3 ran from the list port's ``side_reset_seen`` through the
                 payload valid, the detection gate and the hand-off into the held count's
                 subtraction (7.98 to 9.06 ns). bdf8a54 takes the hand-off off at the reset
                 edge from a register. The set was stopped before B seeds 1 and 4 ended.
17      bdf8a54  the layout of this record, sections 2 to 5
======  =======  ==========================================================================

2 Runs
======

Set 17 built bdf8a54 from a fresh clone. The outcome of each run is listed
below in MHz, with each clock's target under its name. A star marks a miss.

========  ======  ======  =======  ======  ======  ======  ======  ==========================================
Run       pix     fit     sys      vid     cam0    cam1    eth_rx  Outcome
          89.29   69.44   125.00   74.25   74.25   74.25   125.00
========  ======  ======  =======  ======  ======  ======  ======  ==========================================
17 A s1   99.30   77.94   125.74   101.53  91.47   100.14  200.56  routed at iteration 52, every check passed
17 A s2   94.47   77.47   123.14*  108.46  104.53  93.59   188.68  routed at iteration 60
17 A s3   91.07   76.41   126.41   100.33  95.74   87.21   206.23  routed at iteration 91, every check passed
17 A s4   95.40   89.15   131.06   110.24  105.51  79.84   177.56  routed at iteration 45, every check passed
17 B s1   97.17   77.39   125.68   115.51  104.60  101.18  190.51  routed at iteration 112, every check passed
17 B s2   -       -       -        -       -       -       -       rip-up diverged at iteration 70, overuse
                                                                   1,079, lowest 182 at 44; the retry with the
                                                                   input stages centred diverged at 133,
                                                                   overuse 1,162, lowest 59 at 102
17 B s3   88.83*  82.98   126.97   118.71  91.53   98.19   169.35  routed at iteration 87
17 B s4   89.78   79.43   132.71   112.88  72.71*  91.01   190.37  routed at iteration 77
========  ======  ======  =======  ======  ======  ======  ======  ==========================================

The committed seed 1 meets every clock and passes every check in both
images, and A does so on seeds 3 and 4 as well. No other seed of B closes:
seed 2 did not route, seed 3 misses the pixel clock and seed 4 camera 0's
clock, so variant B meets every clock on the committed seed alone. The
packed designs
of seed 1 take 33,881 LUT4 and 35,437 flip-flops in A and 51,907 and 52,925
in B, with 102 and 151 EBR and 67 and 74 multipliers (nextpnr's utilisation
report). The same report of 59c291c on this machine gave 33,580 and 34,792
in A and 51,614 and 51,830 in B.

3 Checks
========

The checks of each routed run are listed below. The crossing column gives
the smallest margin of any row and the synchronizer that sets it, the hold
column the worst slack of the hold check and the I/O column the smallest
margin of the I/O timing check. The reset assertion rule found no path on
any run.

========  ======  ========================================  =========  ========  ======
Run       Region  Crossing                                  Hold (ns)  I/O (ns)  Shell
========  ======  ========================================  =========  ========  ======
17 A s1   pass    2.785, camera 0 I2C reset                 0.009      0.150     pass
17 A s2   pass    2.737, receive reset                      0.009      0.150     -
17 A s3   pass    2.810, camera 0 I2C reset                 0.009      0.150     pass
17 A s4   pass    3.011, receive reset                      0.009      0.150     pass
17 B s1   pass    0.442, video reset of the system clock    0.002      0.150     pass
17 B s3   pass    1.149, camera 0 I2C reset                 0.009      0.150     pass
17 B s4   pass    1.452, camera 1 I2C reset                 0.009      0.150     pass
========  ======  ========================================  =========  ========  ======

The shell check of seed 2 did not run, because B seed 2 wrote no design.
The shell check of seeds 1, 3 and 4 found the 287 cells of the lock on one
site in both images. Of the shell logic with the same name in both images,
8,937 LUT cells, 12,483 registers and 93 write ports took different sites
on seed 1. Every routed run was packed into a bitstream. The smallest I/O margin is
the RGMII transmit data after the clock edge at the PHY, which rests on
assumed figures.

4 Worst Paths
=============

The worst path of the clocks that set the margins or the misses of set 17
was read from nextpnr's report and is listed below.

========  =====  ========  ========  ==========================================================
Run       Clock  Path      Routing   From and to
========  =====  ========  ========  ==========================================================
17 A s1   sys    7.95 ns   -         list port 0 drop count, held payloads and step summed into
                                     the count's carry chain
17 A s2   sys    8.12 ns   -         list port 1, the same path, a miss by 0.12 ns
17 A s3   sys    7.91 ns   6.64 ns   list port 0 whole-payload flag to the FIFO's block RAM
                                     address
17 B s1   sys    7.96 ns   7.14 ns   register file's reset stage to a channel write register's
                                     set/reset input
17 B s3   pix    11.26 ns  9.97 ns   channel 0 labeller state to its row mark memory, 10 LUTs
17 B s4   cam0   13.75 ns  11.42 ns  camera 0 capture line stage through the line and frame
                                     decode to the in-frame enable
========  =====  ========  ========  ==========================================================

The system margin of A seeds 1 and 2 is the list port's drop count, whose
adder takes the held payloads, the registered hand-off and the drop step
in one clock since bdf8a54. The miss of B seed 4 lies in the camera
capture, which takes no region, so its cells spread between the balls and
the pixel clock region (known issues of the README).

5 Before and After
==================

The figures of set 13 (740e4c1, the RTL of 59c291c) and of set 17 are
compared below.

==========================================  =====================================  =====================================
Result                                      Set 13, 740e4c1                        Set 17, bdf8a54
==========================================  =====================================  =====================================
A, runs meeting every clock                 4 of 4                                 3 of 4 (seed 2 misses sys at 123.14)
B, runs meeting every clock                 2 of 4 (seeds 1 and 3)                 1 of 4 (seed 1); seed 2 unrouted
Both images on the committed seed 1         met                                    met
Both images on a second seed                seed 3                                 none
Lowest system clock of a closed run         130.40 MHz (B s3)                      125.68 MHz (B s1)
Reset assertion paths (rule added here)     2,476 in A, 2,656 in B (59c291c)       0 in A and B
Shell check                                 pass on seeds 1 to 4                   pass on seeds 1, 3 and 4
==========================================  =====================================  =====================================

6 Failed or Not Checked
=======================

Sets 14 to 16 were stopped, so their other runs have no checks. A seed 2
and B seeds 3 and 4 of set 17 miss a clock, and the system margins of the
closed runs are 0.04 to 0.09 ns except A seed 4. Variant B closes on the
committed seed alone, which misses the requirement of a second seed. B seed
2 diverged in both of its runs and wrote no design. A register between the
list port's summed drops and its count's adder would take that path out of
one clock. It was not made, because it changes the netlist again and needs
another layout with its simulations. The slow scenarios, the full-length
runs and the per-unit utilization were not repeated on bdf8a54.
