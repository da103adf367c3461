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
allow-fail or allow-unconstrained option. Unless a table says otherwise, the
runs used the static placer and router2, which are the flow's settings.
Variant A was run on seeds 1 to 4 at commits a295cd3, e0e3746 and d7af82b.
Variant B was run on several states of the RTL while the cause of its
routing failure was looked for, and was routed at d7af82b. Up to eight runs
went side by side, so the run times are those of a loaded machine.

The placement pictures are ``placement_A.png`` (variant A, d7af82b, seed 4)
and ``placement_B.png`` (variant B, d7af82b, seed 1). Red is the matcher,
blue the fitter, yellow the pair buffer and motion unit, green the segmenter
and grey the shell. Channel 1 takes the darker shades.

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

At a295cd3 the worst pixel path of every routed seed ran from the camera
capture at the left edge into the frame writer, which the placer puts by the
SDRAM ports on the right. The path went through the writer's packing logic
to output registers that the placer had put by the outputs' far users, with
13 to 15 ns of routing. One register stage between capture and writer was
placed beside the capture and did not help. The writer now registers its
decision beside the packing logic and drives its outputs from those
registers one clock later (e0e3746). The pixel clock rose from 56.9 to
63.3 MHz on the routed seeds of a295cd3 to 66.5, 81.1, 82.7 and 78.8 MHz on
seeds 1 to 4 of e0e3746, which all routed and all passed the fit clock.

2.2 Results
-----------

The utilization of variant A at d7af82b is listed below. It is the same on
every seed.

===================  ==========  ==========
Resource             A           Device
===================  ==========  ==========
TRELLIS_COMB (LUT4)  41,403      83,640
TRELLIS_FF           38,750      83,640
DP16KD (EBR)         98          208
MULT18X18D           67          156
DCCA                 12          56
===================  ==========  ==========

The achieved frequencies of the first run, of the routed seeds of a295cd3
and of the four seeds of d7af82b are listed below, in MHz. Seed 3 of
a295cd3 did not route. Router2 came down to 59 overused wires at iteration
67 and rose to 919 by iteration 123, when it was stopped.

===========  =======  =======  =======  =======  =======  =======  =======  =======  =======
Clock        Target   6ae8ce2  a295cd3  a295cd3  a295cd3  d7af82b  d7af82b  d7af82b  d7af82b
                      s1       s1       s2       s4       s1       s2       s3       s4
===========  =======  =======  =======  =======  =======  =======  =======  =======  =======
pix_clk      89.29    68.12    63.31    56.91    60.23    79.19    75.63    71.49    88.86
fit_clk      69.44    84.60    51.20    84.74    96.70    85.73    81.47    70.94    81.39
sys_clk      125.0    71.51    83.44    82.19    93.21    86.08    81.88    84.60    92.11
cam0_clk     74.25    82.73    96.97    108.45   91.27    100.41   98.91    107.09   110.02
cam1_clk     74.25    69.38    97.40    101.35   103.56   96.99    95.69    115.89   98.26
eth_rx_clk   125.0    173.43   180.02   177.59   191.61   194.82   197.43   193.99   184.54
vid_clk      74.25    69.99    91.55    82.45    80.01    84.70    79.81    87.18    87.70
clk_25m      25.0     296.03   312.70   174.37   257.73   192.20   224.42   219.83   211.51
===========  =======  =======  =======  =======  =======  =======  =======  =======  =======

At d7af82b every seed routed in 18 to 22 minutes. The fit, video, camera,
receive and oscillator clocks pass on every seed. The pixel clock misses by
0.5 percent on seed 4 and by up to 20 percent on the others. The system
clock misses on every seed, by 26 percent at best. The heap placer could
not legalize a295cd3 on seeds 1 and 2, because it found no place for a
register of a fitter lane within its 10,000 attempts.

The register stages into the pair buffer and the shared fitter (e0b5df0)
were then run on the same four seeds. They did not improve the results,
which are listed below in MHz. The spread between seeds of one commit is as
large as any change, so d7af82b, seed 4, remains the best run of variant A.
The same commit did not route variant B on seeds 1 and 2 (section 3.1), so
the stages were taken out again and the RTL is that of d7af82b.

===========  =======  =======  =======  =======  =======
Clock        Target   e0b5df0  e0b5df0  e0b5df0  e0b5df0
                      s1       s2       s3       s4
===========  =======  =======  =======  =======  =======
pix_clk      89.29    80.66    69.76    79.75    67.02
fit_clk      69.44    69.46    74.34    73.99    69.00
sys_clk      125.0    81.67    77.08    99.11    85.04
vid_clk      74.25    86.10    79.02    76.04    80.35
===========  =======  =======  =======  =======  =======

2.3 Worst Paths
---------------

The worst paths of seed 4 of d7af82b are listed below. Routing is 75 to 90
percent of each path::

    pix_clk   11.25 ns  core stream valid -> matcher frame close -> pair bank handover data enable
    sys_clk   10.86 ns  first-use crossing reset -> SDRAM write pull select -> write FIFO address
    fit_clk   12.29 ns  refit result count -> refit adder -> refit register file write data

On the other seeds the pixel path still runs from the capture stage into
the frame writer, and the system path runs through the list port FIFO into
the transmitter state or from a crossing reset into the SDRAM controller.
The system path from the first-use crossing reset shows a reset used as
data, which is the next fix.

2.4 Crossings, Hold and Bitstream
---------------------------------

The crossing check passed on seed 4 of d7af82b with every row and every
reset arrival decided. The worst margins were 2.3 ns for a reset
synchronizer arrival and 6.0 ns for a FIFO pointer arrival. The hold check
found no same-clock input with a slack at or below zero among 90,239
inputs. The worst slack was 0.237 ns, at a block RAM data input of the
pixel clock. The check still ends with code 2, because the ten RGMII
transmit inputs of ODDRX1F cells have no hold figure in the timing
database. ecppack packed the configuration into a 1.2 MB compressed
bitstream, which fails timing and is not kept.

3 Variant B
===========

3.1 Cause and Fix
-----------------

Variant B placed, but router2 did not converge on it. In every run the
overused wires fell for 9 to 16 iterations and then rose again. The router
heat maps of the static run of a188594 showed that the three most congested
nets were the pixel, fit and pixel-fit resets, which reach about 4,800,
4,600 and 1,800 set-reset inputs through fabric routing. These resets now
run on spare global networks through DCCA cells (commit c625f75). The next
heat maps showed the resets gone, the wide clock enables of the motion
record and pair bank crossings at the top, and the length-2 and length-6
wires 60 to 70 percent in use over the whole device. The congestion was
spread and not one hot spot, so less logic was needed.

A fit takes about 3 ms of the 33 ms frame, so one fitter can serve both
channels. The fitter of each channel was the largest unit of B, at about
7,500 logic cells, 7,100 registers and 29 multipliers. At d7af82b one
fitter takes the banks of the two channels in turn and gives each bank the
seed of its own channel, so every fit is the one that a fitter of that
channel makes. Synthesis then gives 57,825 logic cells against 64,959, the
placer's wire length fell from 729,750 at a295cd3 to 472,418, and seed 1
routed in 30 minutes.

The runs are listed below, with the lowest count of overused wires and the
iteration that reached it. A run that rose for several iterations was
stopped. The option ``--placer-heap-beta 0.7`` gave the same placement as
the default and was stopped.

=======================  ==========  ==========  ===========================  ===========================
RTL                      Placer      Router      Lowest overuse (iteration)   Outcome
=======================  ==========  ==========  ===========================  ===========================
6ae8ce2                  static      router2     9,102 (14)                   16,126 at 20, stopped
a188594                  static      router2     15,628 (11)                  19,435 at 15, stopped
a188594                  heap        router2     16,463 (10)                  18,128 at 13, stopped
c546547 and DCCA resets  static      router2     8,920 (13)                   9,658 at 16, stopped
c546547 and DCCA resets  heap        router2     10,675 (12)                  15,502 at 19, stopped
df55dda                  static      router2     20,182 (9)                   22,613 at 12, stopped
df55dda                  heap        router2     21,649 (9)                   23,759 at 11, stopped
a295cd3                  static      router2     21,591 (9)                   23,157 at 11, stopped
d7af82b, shared fitter   static      router2     0 (74)                       routed, seed 1
=======================  ==========  ==========  ===========================  ===========================

A router1 run of df55dda, started as a further attempt, had 136,000 arcs
left after 333,000 iterations and 82 minutes of routing, and was stopped
when B routed.
Seed 2 of d7af82b came down to 7 overused wires at iteration 102, had 108
at iteration 270 and was stopped. A heap placer run of d7af82b had 3,802 at
iteration 21 when it was stopped, so only seed 1 of B is routed. With the
register stages of e0b5df0, which add 644 registers, seeds 1 and 2
came down to 2,329 and 1,546 overused wires and then rose again, so B
routes only narrowly and depends on the seed.

3.2 Results
-----------

The utilization of variant B at d7af82b is listed below.

===================  ==========  ==========
Resource             B           Device
===================  ==========  ==========
TRELLIS_COMB (LUT4)  57,825      83,640
TRELLIS_FF           51,496      83,640
DP16KD (EBR)         148         208
MULT18X18D           57          156
DCCA                 12          56
===================  ==========  ==========

The achieved frequencies of seed 1 are listed below, in MHz.

===========  =======  =======
Clock        Target   d7af82b
                      s1
===========  =======  =======
pix_clk      89.29    73.65
fit_clk      69.44    67.48
sys_clk      125.0    82.57
cam0_clk     74.25    99.16
cam1_clk     74.25    87.28
eth_rx_clk   125.0    185.94
vid_clk      74.25    85.24
clk_25m      25.0     295.25
===========  =======  =======

The pixel, fit and system clocks miss. The worst paths are listed below::

    pix_clk   13.58 ns  capture stage -> frame writer end-of-line logic -> decision register
    fit_clk   14.82 ns  channel 1 pair pop -> shared fitter pass compare -> pass register enable
    sys_clk   12.11 ns  video-side system reset -> video port FIFO read address -> read word

The fit path runs from the pair buffer of channel 1 to the shared fitter
with 13.3 ns of routing, because the fitter sits between the two channels.
A register on the bank signals into the shared fitter is the next fix.

The crossing check passed with every row and reset arrival decided. The
worst margins were 3.6 ns for a reset synchronizer arrival and 5.4 ns for a
gray-code arrival. The hold check found no same-clock input at or below
zero among 123,357 inputs, with a worst slack of 0.372 ns at a block RAM
address input, and ended with code 2 for the ten ODDRX1F inputs. ecppack
packed a 1.6 MB compressed bitstream, which fails timing and is not kept.

4 What Failed or Went Unchecked
===============================

Variant A at d7af82b fails the pixel clock on every seed, by 0.5 percent on
seed 4, and the system clock on every seed. Variant B at d7af82b fails the
pixel, fit and system clocks on seed 1. The hold check does not model the
skew of the global clock network and leaves the ten ODDRX1F inputs
unchecked. The I/O timing of the pins was not checked against the
interface timing budgets. The bitstreams were packed but not loaded, since
no board exists.
