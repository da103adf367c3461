.. ---------------------------------------------------------------------------
.. pnr_tenth.rst   tenth place-and-route pass, layout of the second samplers
.. ---------------------------------------------------------------------------

==================================
Tenth Place-and-Route Pass
==================================

1 Cause and Fix
===============

The mends of ``runs/reset_sampling.rst`` changed the netlist of both
variants. Set 17 of bdf8a54 had closed both images on the committed seed 1
only, with the system clock of seed 1 closing by 0.05 ns in A and 0.04 ns in
B. Its worst system paths were the list port's drop count, which added the
held payloads, the registered hand-off and the drop step into the 16-bit
count in one clock, and the list port's path from its whole-payload flag to
the block RAM read address. B seed 4 missed camera 0's clock in the capture,
from the line stage through the line and frame decode to the in-frame
enable. Each was mended at its cause in the same commits as the reset
mends, without a change of any target.

==========================  =============================================================
Path                        Change
==========================  =============================================================
list port drop count        the drops of each clock are summed in ``drops_added`` and
                            added a clock later, so the count's adder takes one operand
                            of five bits
list port pop               the pop request is a register decided a clock ahead, and the
                            whole-payload flag is no longer on the path to the block RAM
                            address
capture line decode         the width and row compares are flags registered with their
                            counts, so the line and frame decisions start at flip-flops
==========================  =============================================================

Two sets were run with ``make pnr-all`` from a fresh clone, with the
committed LPF, floorplan and shell lock and no allow-fail option.

======  =======  ==========================================================================
Set     Commit   Outcome and fix
======  =======  ==========================================================================
18      c4ca49f  A seeds 3 and 4 and B seeds 2 and 3 met every clock. A seed 1 missed the
                 pixel clock at 88.30 MHz on a path from the matcher's frame end and
                 descriptor through the pair buffer's end tag compare, handover decision
                 and bank choice into its fill pointer (11.32 ns, 9.62 ns routing between
                 the matcher and the buffer). B seed 4 missed the system clock at 124.72
                 MHz on the register read multiplexer, and A seed 2 missed the pixel and
                 system clocks after a diverged rip-up. The routed crossing check of A
                 seed 1 also failed on the rows at the pins, whose registers nextpnr names
                 after their pins. e10f510 passes every input of the pair buffer through
                 one register before the handover decision and names pin registers by
                 their pins. The set was stopped before B seed 1 ended.
19      e10f510  the layout of this record, sections 2 to 4
======  =======  ==========================================================================

The clocks of set 18 are listed below in MHz, with each clock's target
under its name. A star marks a miss.

========  ======  ======  =======  ======  ======  ======  ======  ==========================================
Run       pix     fit     sys      vid     cam0    cam1    eth_rx  Outcome
          89.29   69.44   125.00   74.25   74.25   74.25   125.00
========  ======  ======  =======  ======  ======  ======  ======  ==========================================
18 A s1   88.30*  83.95   134.55   100.97  121.97  102.72  188.25  routed at iteration 40
18 A s2   81.93*  74.00   118.89*  106.52  108.21  116.73  173.85  stopped by the watch, routed on its retry
18 A s3   89.29   81.39   134.14   108.67  118.78  106.50  152.88  routed at iteration 57
18 A s4   99.44   96.63   130.31   106.10  115.75  113.05  169.55  routed at iteration 63
18 B s1   -       -       -        -       -       -       -       diverged at iteration 52, retry stopped
18 B s2   91.85   90.80   126.26   119.30  111.88  121.48  165.70  routed at iteration 59
18 B s3   95.08   89.80   130.33   108.13  113.20  113.83  167.50  routed at iteration 100
18 B s4   89.90   84.00   124.72*  108.47  122.41  118.67  166.22  routed at iteration 58
========  ======  ======  =======  ======  ======  ======  ======  ==========================================

2 Runs
======

Set 19 built e10f510 from a fresh clone. The outcome of each run is listed
below in the same form.

========  ======  ======  =======  ======  ======  ======  ======  ==========================================
Run       pix     fit     sys      vid     cam0    cam1    eth_rx  Outcome
          89.29   69.44   125.00   74.25   74.25   74.25   125.00
========  ======  ======  =======  ======  ======  ======  ======  ==========================================
19 A s1   93.54   83.86   130.36   106.02  119.53  96.95   147.43  routed at iteration 76, every check passed
19 A s2   92.04   71.21   138.58   99.57   128.17  98.86   159.82  routed at iteration 84, every check passed
19 A s3   -       -       -        -       -       -       -       diverged at iteration 40, overuse 1,961,
                                                                   lowest 978 at 29; the retry with the input
                                                                   stages centred diverged at 48, overuse
                                                                   1,613, lowest 744 at 29
19 A s4   -       -       -        -       -       -       -       diverged at iteration 43, overuse 4,471,
                                                                   lowest 2,145 at 23; the retry diverged at
                                                                   41, overuse 2,910, lowest 1,374 at 26
19 B s1   93.73   82.01   125.93   106.59  120.28  114.36  187.55  routed at iteration 61, every check passed
19 B s2   103.70  80.74   121.89*  118.48  131.23  108.52  163.56  the rip-up stalled at iteration 76 with 8
                                                                   arcs failing; routed on the retry without
                                                                   centring at 80; crossing row X55 failed
19 B s3   -       -       -        -       -       -       -       diverged at iteration 34, overuse 1,914,
                                                                   lowest 952 at 21; the retry diverged at 36,
                                                                   overuse 2,140, lowest 1,013 at 23
19 B s4   94.36   83.92   128.92   106.88  122.03  104.00  151.79  routed at iteration 84, every check passed
========  ======  ======  =======  ======  ======  ======  ======  ==========================================

The committed seed 1 meets every clock and passes every check in both
images, and so do A seed 2 and B seed 4. Both images therefore close on the
committed seed and on one other, with hold met. The system clock of seed 1
closes by 0.33 ns in A and 0.06 ns in B, against 0.05 and 0.04 ns in set 17.
B seed 2 misses the system clock at 121.89 MHz on list port 1, from the
last mark of the block RAM output through the count compare into the
registered pop request (8.20 ns, 6.75 ns routing), which the mend of the pop
decision left as the list port's longest path. Its retry without centring
also put the SDA synchronizer of camera 1 8.212 ns from its ball against the
8 ns bound of row X55, as the retry rule of the watch foresees. Three runs
did not route, each diverging in its run and its retry, where set 17 had
lost one.

The packed designs of seed 1 take 34,105 LUT4 and 35,563 flip-flops in A
and 51,744 and 53,276 in B, with 102 and 151 EBR and 67 and 74 multipliers
(nextpnr's utilisation report, LUT4 counted as the logic and carry halves
of the TRELLIS_COMB cells). Set 17 took 33,881 and 35,437 in A and 51,907
and 52,925 in B.

3 Checks
========

The checks of each routed run of set 19 are listed below. The crossing
column gives the smallest margin of any row and the structure that sets
it, the hold column the worst slack and the I/O column the smallest margin.
The reset assertion column gives the paths found and listed.

========  ======  ========================================  =====  ===========  =====  ============
Run       Region  Crossing (ns)                             Hold   Reset paths  I/O    Shell
========  ======  ========================================  =====  ===========  =====  ============
19 A s1   pass    2.293, list port 0 reset synchronizer     0.009  717, 717     0.150  pass
19 A s2   pass    2.500, I2C port 1 unit reset synchronizer 0.002  717, 717     0.150  pass
19 B s1   pass    0.732, I2C port 1 SDA input synchronizer  0.002  1,188, 1,188 0.150  pass
19 B s4   pass    1.463, I2C port 0 unit reset synchronizer 0.009  1,188, 1,188 0.150  not run
19 B s2   pass    -0.212, row X55 failed                    0.009  1,188, 1,188 0.150  pass
========  ======  ========================================  =====  ===========  =====  ============

The I/O margin is the RGMII transmit data after the clock edge at the PHY,
an assumed figure, on every run. The distributed-RAM read paths of the
small FIFOs are reported as not checked, as before.

4 Unit Timing
=============

Each changed unit was timed alone with ``--out-of-context`` on seeds 1 and
2, at a third above each of its clocks, at 84ef2c5 and at the mended RTL.
The figures are listed below in MHz. Every unit meets every target on both
seeds.

=====================  =====  ======  ===============  ===============
Unit                   Clock  Target  Before (s1, s2)  After (s1, s2)
=====================  =====  ======  ===============  ===============
mtd_list_port          sys    166     176.71, 172.38   191.20, 209.07
mtd_list_port          pix    119     255.10, 234.52   220.70, 253.74
mtd_cam_capture        cam    99      128.52, 117.79   155.21, 146.80
mtd_cam_capture        pix    119     193.35, 213.81   283.53, 287.44
mtd_cam_capture        sys    166     236.91, 238.83   234.69, 219.93
mtd_eth_rx             eth_rx 166     206.87, 209.86   193.65, 181.03
mtd_eth_rx             sys    166     203.46, 206.91   221.34, 223.51
mtd_sdram_write_port   pix    119     191.68, 192.79   180.38, 175.59
mtd_sdram_write_port   sys    166     216.45, 190.48   214.64, 220.07
mtd_sdram_read_port    pix    119     166.83, 165.78   166.75, 166.67
mtd_sdram_read_port    sys    166     228.94, 263.09   228.26, 232.34
mtd_regbus             sys    166     244.74, 246.43   237.02, 256.15
mtd_regbus             pix    119     411.18, 359.07   465.55, 447.43
mtd_pair_buffer        pix    119     189.36, 191.94   199.52, 200.16
mtd_pair_buffer        fit    92.59   212.45, 230.26   223.86, 234.80
mtd_video_select       sys    166     224.72, 204.42   230.04, 219.83
mtd_video_select       vid    99      135.70, 136.89   136.91, 141.32
=====================  =====  ======  ===============  ===============

The receiver was timed with a stand-in of its DDR input cells, because
nextpnr does not pack the input delay out of context, and the pair buffer
with the heap placer, because the static placer did not converge on it.
The pair buffer row is from the RTL before its input register of e10f510,
which was not timed alone. Hold and the pin paths were not part of these
runs.

5 Not Checked
=============

The shell check of seed 4 did not run, because A seed 4 wrote no design,
and seeds 3 of both variants wrote none. The hold check of B seed 2 was
run although the run misses its clock. The slow pin paths of the SDRAM,
camera and video interfaces are judged by the I/O timing check alone. No
run was made with another placer or without the floorplan.
