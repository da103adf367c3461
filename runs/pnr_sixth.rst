.. ---------------------------------------------------------------------------
.. pnr_sixth.rst   sixth place and route, lock effect and hold spacing
.. ---------------------------------------------------------------------------

===================================================
Sixth Place and Route, Lock Effect and Hold Spacing
===================================================

1 Cause of the Fifth Pass
=========================

The fifth pass placed the newest RTL with the shell lock of 2e6f401 and
estimated the pixel clock near 54 MHz in both variants before routing. The
RTL of 2b86c45, the same as that pass, was placed here on seeds 1 to 4 of
both variants without a lock (``LOCK=none``). The placer then estimated the
pixel clock at 85.3 to 86.7 MHz in A and 69.4 to 76.9 MHz in B, and the
routed figures below are near or above the target. The low estimates of the
fifth pass therefore came from the stale lock and not from the RTL.

2 Runs
======

Seven sets of runs were made on this machine, each set sharing it with the
others and with simulations. Each set is listed below with its commit and
shell lock.

=====  ========  =====================================================  =====================
Set    Commit    Shell lock                                             Seeds
=====  ========  =====================================================  =====================
1      2b86c45   none                                                   A 1-4, B 1-4
2      d191627   16,095 cells of B seed 3 of set 1, logic included      A 1-4, B 1-4
3      f646d56   287 hard cells of B seed 3 of set 1                    A 1-4, B 1-4
4      920e3be   as set 3, with the pre-route hold spacing              A 1, A 2, B 2, B 4
5      62d21fe   as set 4, with the reset branches and the segmenter    A 1-4, B 1-4
                 back-end fixes
6      67fcb76   as set 5, with the list's radius copy kept apart       A 1-4, B 1-4
7      f67c04c   as set 6, with each unit reset stage of the shell in   A 1-4, B 1-4
                 the region of its unit
=====  ========  =====================================================  =====================

Commit 2444aef, the base of set 2 onwards, registers the pair buffer's drop
before its counter. That path was the worst pixel path of B seed 3 of set 1
(11.75 ns against 11.20 ns), from the matcher's frame end through the
handover decision to the counter beside the register file.

3 Results
=========

The achieved frequency of each clock of the routed runs is listed below in
MHz, with the target in the heading. A clock below its target is marked
with an asterisk.

=========  ========  ========  ========  ========  ========  ========  ========
Run        pix       fit       sys       vid       cam0      cam1      eth_rx
           89.29     69.44     125.00    74.25     74.25     74.25     125.00
=========  ========  ========  ========  ========  ========  ========  ========
1  A s1    90.56     86.33     132.63    113.15    96.11     103.14    184.81
1  B s3    85.08 *   83.62     131.75    93.71     100.40    124.81    186.85
2  B s1    85.57 *   74.93     118.85 *  87.89     94.51     114.05    184.09
2  B s2    78.68 *   80.65     112.45 *  81.69     100.28    113.68    173.34
2  B s3    77.84 *   76.66     117.07 *  99.24     105.72    108.21    173.46
2  B s4    80.52 *   83.63     111.35 *  102.98    96.96     98.15     164.02
3  A s1    76.59 *   83.04     113.52 *  105.44    109.65    127.24    198.18
3  A s2    90.88     79.66     104.99 *  106.45    111.97    110.06    193.99
3  A s3    94.37     79.71     105.46 *  107.84    101.13    101.81    177.90
3  A s4    81.55 *   65.12 *   120.15 *  101.50    121.58    114.64    186.60
3  B s2    73.69 *   82.30     123.64 *  99.42     100.63    126.07    180.90
3  B s4    83.40 *   81.66     111.25 *  94.50     103.46    107.99    176.15
5  A s4    83.39 *   76.77     111.66 *  92.48     112.66    118.51    183.69
5  B s2    83.79 *   82.03     108.66 *  93.41     111.05    127.26    173.34
5  B s3    83.40 *   65.62 *   125.75    103.28    111.30    115.79    181.19
6  A s2    78.23 *   75.56     110.33 *  95.28     109.29    115.00    162.52
7  A s3    74.19 *   77.23     95.80 *   88.22     111.22    110.64    190.08
7  B s1    70.78 *   81.31     109.58 *  108.45    116.04    110.88    179.86
=========  ========  ========  ========  ========  ========  ========  ========

The runs of set 4 gave the same figures as those of set 3 to the last digit
on every clock. The hold spacing of that set moved no register of a worst
path.

The runs that did not route are listed below with their state when they
were stopped.

=========  ===========================================================
Run        State
=========  ===========================================================
1  A s2    router overuse 6,027 at iteration 16, 14,564 at 31
1  A s3    heap placer at iteration 13 for more than 45 minutes
1  A s4    router overuse rising, 20,402 at iteration 37
1  B s1    static legaliser for more than 45 minutes
1  B s2    lowest overuse 323 at iteration 42, 7,018 at 80
1  B s4    static legaliser for more than 45 minutes
2  A s1-4  overuse 9,600 to 11,500 at iterations 9 to 14, rising to
           12,000 to 16,000 by iterations 15 to 18
3  B s1    lowest overuse 264 at iteration 47, 3,418 at 79
3  B s3    lowest overuse 960 at iteration 26, 4,950 at 46
5  A s1    heap placer at iteration 4 for more than 25 minutes
5  A s2    lowest overuse 284 at iteration 27, 3,759 at 73
5  A s3    lowest overuse 458 at iteration 29, 3,059 at 57
5  B s1    lowest overuse 150 at iteration 58, 2,909 at 92
5  B s4    lowest overuse 233 at iteration 36, 3,359 at 76
6  A s1    lowest overuse 203 at iteration 37, 9,981 at 89
6  A s3    heap placer at iteration 6 for more than 35 minutes
6  A s4    heap placer at iteration 7 for more than 35 minutes
6  B s1    static legaliser for more than 35 minutes
6  B s2    lowest overuse 1,598 at iteration 21, 10,157 at 45
6  B s3    lowest overuse 4,930 at iteration 15, 15,345 at 29
6  B s4    lowest overuse 2,699 at iteration 19, 8,344 at 33
7  A s1    heap placer at iteration 4 for more than 25 minutes
7  A s2    heap placer at iteration 3 for more than 25 minutes
7  A s4    heap placer at iteration 5 for more than 25 minutes
7  B s2    lowest overuse 1,133 at iteration 25, 7,388 at 49
7  B s3    lowest overuse 3,518 at iteration 15, 11,654 at 31
7  B s4    lowest overuse 3,180 at iteration 17, 9,071 at 30
=========  ===========================================================

4 Shell Lock
============

The full lock of set 2 holds every shell register and LUT whose name is
stable, 9,903 of 12,799 registers and 5,810 of 13,374 LUTs. The LUTs with
names that synthesis generates, 7,564 of them, are placed freely around the
held cells. In B this pulled the shell's logic apart. The worst system path
of B seed 1 runs through the SDRAM controller from (124,38) over (114,37),
(124,45) and (124,55), 6.91 ns of routing in 8.41 ns, and B lost 8 to 20
MHz of system clock against set 1. In A the overuse stayed near 10,000 and
rose, and no run routed.

The lock of set 3 therefore holds the hard cells alone: the 144 I/O
buffers, 115 I/O logic cells, the PLL, 8 clock buffers and 19 block RAMs of
the shell. Every run of A routed, and the shell check of seeds 2 and 4 (A
and B of one seed) passed with every held cell on one site in both images.
The shell's registers and LUTs were placed inside their regions in both
images, none outside, and 724 LUTs and 1,397 registers of the shell belong
to no region.

The system clock missed its target on every run of set 3. Its worst paths
are the release of a domain reset at the reset stages of units across the
die: ``reset_sys`` at (20,21) to the SDRAM controller's stage at (120,21),
8.71 ns of routing (A s2), and the register file's stage to the second I2C
master, 7.96 ns (A s3). The crossing check fails rows X1 and X2 for the
same cause, the latest stage arrival at 9.169 ns against 8.000 ns (A s2)
and 11.540 ns against 11.200 ns (A s1). The other worst system paths run
from the list queue and the transmitter's frame logic to the wide header
register of the transmitter (A s1, A s4, B s4) and through the command
logic of the video I2C master (B s2).

5 Hold Spacing
==============

The hold check of set 1 failed only on block RAM inputs reached in 0.465 ns,
3 inputs in A s1 and 6 in B s3, for example the data input DIB1 of a frame
writer buffer at -0.225 ns. Every one is driven by a flip-flop of its own
clock. The routed arrivals of all such flip-flop to block RAM connections of
A s1 and B s3 were grouped by the offset of the flip-flop from the block
RAM's site, and the arrivals below 0.692 ns all come from the row just
above the block RAM, zero to two columns to its right.

=============  ===========  ===========================
Offset (x, y)  Connections  Earliest arrival (ns)
=============  ===========  ===========================
(0, -1)        58           0.465
(1, -1)        40           0.465
(2, -1)        27           0.465
(1, 1)         46           0.692
(2, 1)         20           0.692
(0, 5)         11           0.757
=============  ===========  ===========================

The pre-route step of the floorplan script now moves each such flip-flop,
with the LUTs of its slice macro, to the nearest free slice outside that
band (one column left to three right, one row up) and inside its region.
Applied to the placed design of A s1 of set 1, it moved 41 registers and
left none. Set 4 is the first routed test.

6 Reset Branches
================

Set 5 is the first with a reset branch in each region between the domain
synchronizers and the unit stages (``runs/reset_tree_branches.rst``). The
crossing check passed on every routed run of sets 5 and 6, where it had
failed rows X1 and X2 on three runs of set 3. The latest arrivals of the
system and pixel rows are listed below in ns, against one period.

=========  ==================  ==================  ==================  ==================
Run        X1 branch (8.000)   X1 stage (8.000)    X2 branch (11.200)  X2 stage (11.200)
=========  ==================  ==================  ==================  ==================
3  A s1    none                7.555               none                11.540
3  A s2    none                9.169               none                8.395
5  A s4    4.596               5.414               7.921               7.416
5  B s2    4.928               2.968               4.227               5.643
5  B s3    5.869               4.539               6.279               3.840
6  A s2    5.332               3.824               7.422               5.514
7  A s3    4.887               3.807               7.106               5.696
7  B s1    6.387               3.695               4.957               4.252
=========  ==================  ==================  ==================  ==================

The system clock still misses its target, now on other paths: a unit
stage to the loads of its unit across the video region (``reset_select_sys``
to the selector, 9.06 ns in set 6 A s2), the unfitted-frame count's gray
synchronizer to its counter enable, a write port's request FIFO to the
arbiter's command address, and the command logic of the video I2C master.
The pixel clock misses by 5 to 12 percent on paths of the matcher's store,
the segmenter's labeller tables and warp, and the good-frame crossing.
The fit clock missed twice, in the refit and the solver of channel 0.

Set 7 put each unit reset stage of the shell into the region of its unit.
The video selector's stage, now in the video region, still reached the
selector's registers in 10.44 ns (A s3), because the selector's loads
spread over that region of 87 by 41 tiles, and neither image routed better
than in set 6. In B s1 the pixel branch of camera 0 found no free site in
its region and stayed outside it, so the region check failed on that run.
Commit 1a8931d takes the stages back out of the regions.

7 Other Checks
==============

The I/O timing check passed on A s1 and B s3 of set 1 and on every routed
run of set 3, once it took the 25 MHz reference as a ball that feeds the
PLL's CLKI straight, as the design builds it. The hold check stopped on the
DDR input cells of RGMII, whose pad path nextpnr reports as a net from the
cell's INDD output to its own DI input. That path is now left to the I/O
timing check, with a case that fails when DI is driven from fabric. The
region check passed on every routed run of sets 1 and 3 to 7 but B s1 of
set 7, and each of them packed its bitstream. The four routed runs of set 2 were compared by
their frequencies alone, and no check ran on them.

8 What Failed or Went Unchecked
===============================

No run with the shell lock meets every clock. Of the 52 runs of the pass,
22 routed: 2 of 8 in set 1, 4 in set 2, 6 in set 3, 4 in set 4, 3 in set 5,
1 in set 6 and 2 in set 7. Ten runs stopped in a placer's legaliser and
the other 20 diverged in the router. No seed routed in both images at one commit of sets
5 and 6, so the shell check of this pass ran only on seeds 2 and 4 of set
3. B misses the pixel clock on every routed run. The heap placer's
stalls and the router's divergence were not diagnosed further in this pass,
and no congestion picture of these runs was taken. The placement pictures
in ``runs/`` are of A seed 4 and B seed 3 of set 5.
