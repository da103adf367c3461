.. ---------------------------------------------------------------------------
.. pnr_second.rst   second full-size place and route of both variants
.. ---------------------------------------------------------------------------

==========================================
Second Full-Size Place and Route
==========================================

1 Runs
======

Every run used the flow's synthesis (``synth_ecp5 -top mtd_top -nowidelut``)
and ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf
constraints/mtd.lpf --ignore-rel-clk --detailed-timing-report`` with no
allow-fail or allow-unconstrained option. The placer and router of each run
are named in its table. Variant A was run on the RTL of commit a295cd3 on
seeds 1 to 4 with the static placer and router2, which are the flow's
settings. Variant B was run on several states of the RTL, listed in
section 3, while the cause of its routing failure was looked for. The
placement pictures are ``placement_A.png`` (variant A, seed 4) and
``placement_B.png`` (variant B, a295cd3, static placer, seed 1, placed
without routing). Red is the matcher, blue the fitter, yellow the pair
buffer and motion unit, green the segmenter and grey the shell. Channel 1
takes the darker shades.

2 Variant A
===========

2.1 Cause and Fix
-----------------

The first run (commit 6ae8ce2, record of the first place and route) missed
the pixel, system, video and camera 1 clocks, and every worst path was
routing between the shell and a core or across the shell. The following
changes were made, each at the cause that its path showed.

* Every signal between the shell and a channel core passes two register
  stages, and the list and read-request handshakes pass two valid-ready
  slices (commit d7534ab).
* The register file registers its requests and its read inputs, decodes its
  writes one stage early, and one more stage each way separates it from the
  Ethernet receiver. The status builder registers its inputs (c625f75,
  a295cd3).
* Video out runs its counters two pixels ahead, so that every compare
  starts at a register. The camera capture registers its frame start and its
  FIFO write (c625f75).
* The fit-clock multipliers of the fitter lanes and the motion unit take
  registered operands (df55dda).
* The board reset is released in the 25 MHz domain, so that every reset
  arrival can be bound by the crossing check (d7534ab).

2.2 Results
-----------

The utilization of variant A at a295cd3 is listed below. It is the same on
every seed.

===================  ==========  ==========
Resource             A           Device
===================  ==========  ==========
TRELLIS_COMB (LUT4)  41,143      83,640
TRELLIS_FF           38,644      83,640
DP16KD (EBR)         98          208
MULT18X18D           67          156
DCCA                 12          56
===================  ==========  ==========

The achieved frequencies of the first run and of the four seeds of a295cd3
are listed below, in MHz.

===========  =======  ===========  ==========  ==========  ==========  ==========
Clock        Target   6ae8ce2, s1  s1          s2          s3          s4
===========  =======  ===========  ==========  ==========  ==========  ==========
pix_clk      89.29    68.12        63.31       56.91       no route    60.23
fit_clk      69.44    84.60        51.20       84.74       no route    96.70
sys_clk      125.0    71.51        83.44       82.19       no route    93.21
cam0_clk     74.25    82.73        96.97       108.45      no route    91.27
cam1_clk     74.25    69.38        97.40       101.35      no route    103.56
eth_rx_clk   125.0    173.43       180.02      177.59      no route    191.61
vid_clk      74.25    69.99        91.55       82.45       no route    80.01
clk_25m      25.0     296.03       312.70      174.37      no route    257.73
===========  =======  ===========  ==========  ==========  ==========  ==========

Seed 3 did not route. Router2 came down to 59 overused wires at iteration 67
and rose to 919 by iteration 123, when it was stopped, so its column is
empty. On the three routed seeds the video and camera clocks now pass. The
system clock gains 11 to 22 MHz and still fails. The fit clock passes on
seeds 2 and 4. The pixel clock is lower than in the first run, because its
old worst path is gone and the next one is slower. Each routed seed took 19
to 22 minutes with eight runs side by side. The heap placer could not
legalize this design on seeds 1 and 2, because it found no place for a
register of a fitter lane within its 10,000 attempts.

2.3 Worst Paths
---------------

The worst paths of seed 4 are listed below. Routing is again 70 to 85
percent of each path::

    pix_clk   16.60 ns  capture stage (24,38) -> frame writer (86..112) -> newest_good_tag enable
    sys_clk   10.73 ns  register request address -> read word multiplexer (8.6 ns routing)
    fit_clk   10.34 ns  refit adder -> refit register file write data

On every routed seed the pixel path runs from the camera capture at the left edge
into the frame writer, which the placer puts near the SDRAM ports on the
right and spreads over about 26 columns. A single register stage between
capture and writer was placed beside the capture and did not shorten the
path. The fit clock fails on seed 1 in the refit adder and register file,
with 16 ns of routing. The system clock has a different
worst path on each seed, within the Ethernet receiver, the register file
and the SDRAM controller reset.

2.4 Crossings, Hold and Bitstream
---------------------------------

The crossing check passed on seed 4 with every row and every reset arrival
decided. The worst margins were 2.8 ns for a reset synchronizer arrival and
6.2 ns for a FIFO pointer arrival. The hold check found no same-clock input
with a slack at or below zero among 90,058 inputs. The worst slack was
0.437 ns, at a block RAM data input of the pixel clock. The check still ends
with code 2, because the ten RGMII transmit inputs of ODDRX1F cells have no
hold figure in the timing database. ecppack packed the configuration of
seed 4 into a 1.2 MB compressed bitstream, which fails timing and is not
kept.

3 Variant B
===========

3.1 Cause and Fix
-----------------

Variant B places, but router2 does not converge on it. In every run the
overused wires fall for 9 to 16 iterations and then rise again. The router
heat maps of the static run of a188594 showed that the three most congested
nets were the pixel, fit and pixel-fit resets, which reach about 4,800,
4,600 and 1,800 set-reset inputs through fabric routing. These resets now
run on spare global networks through DCCA cells (commit c625f75). The next
heat maps showed the resets gone, the wide clock enables of the motion
record and pair bank crossings at the top, and the length-2 and length-6
wires 60 to 70 percent in use over the whole device, so the congestion is
spread and not one hot spot.

The register stages and multiplier operand copies added for variant A's
timing (df55dda) add about 2,600 registers to B, and its two runs reached a
lowest overuse of about 20,000 wires. Two runs of nearly the same RTL
(6ae8ce2 and a188594) differ by as much, so the stages are not shown to be
the cause. The runs are listed below, with the lowest count of overused
wires and the iteration that reached it.

=======================  ==========  ==========  ===========================  ===============
RTL                      Placer      Router      Lowest overuse (iteration)   Last (iteration)
=======================  ==========  ==========  ===========================  ===============
6ae8ce2                  static      router2     9,102 (14)                   16,126 (20)
a188594                  static      router2     15,628 (11)                  19,435 (15)
a188594                  heap        router2     16,463 (10)                  18,128 (13)
c546547 and DCCA resets  static      router2     8,920 (13)                   9,658 (16)
c546547 and DCCA resets  heap        router2     10,675 (12)                  15,502 (19)
df55dda                  static      router2     20,182 (9)                   22,613 (12)
df55dda                  heap        router2     21,649 (9)                   23,759 (11)
a295cd3                  static      router2     21,591 (9)                   23,157 (11)
=======================  ==========  ==========  ===========================  ===============

A run that rose for several iterations was stopped. The placer option
``--placer-heap-beta 0.7`` gave the same placement as the default and was
stopped.

3.2 Results
-----------

The utilization of variant B at a295cd3, from its placement, is listed
below.

===================  ==========  ==========
Resource             B           Device
===================  ==========  ==========
TRELLIS_COMB (LUT4)  64,959      83,640
TRELLIS_FF           58,369      83,640
DP16KD (EBR)         148         208
MULT18X18D           86          156
DCCA                 12          56
===================  ==========  ==========

The placer's estimate after placement, before routing, was pix_clk 53.4,
fit_clk 50.7, sys_clk 72.0, vid_clk 79.1, cam0 91.0, cam1 106.3 and
eth_rx 209.4 MHz. These figures are estimates and not results.

4 What Failed or Went Unchecked
===============================

Variant A fails the pixel and system clocks on every routed seed and the fit
clock on seed 1, and seed 3 did not route. Variant B was not routed, so it has no achieved frequency,
hold figure, crossing check or bitstream. The hold check does not model the
skew of the global clock network and leaves the ten ODDRX1F inputs
unchecked. The I/O timing of the pins was not checked against the interface
timing budgets.
