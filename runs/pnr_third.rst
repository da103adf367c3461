.. ---------------------------------------------------------------------------
.. pnr_third.rst   third full-size place and route of both variants
.. ---------------------------------------------------------------------------

==========================================
Third Full-Size Place and Route
==========================================

1 Runs
======

Both variants were synthesized and placed and routed at commit 2e6f401 on
seeds 1 to 4, with ``make pnr-A-<seed>`` and ``make pnr-B-<seed>``. The
flow is that of the previous record with the floorplan added: synthesis with
``synth_ecp5 -top mtd_top -nowidelut``, then ``nextpnr-ecp5 --85k --package
CABGA554 --speed 7 --lpf constraints/mtd.lpf --pre-place flow/floorplan.py
--placer static --router router2 --ignore-rel-clk --detailed-timing-report``
with no allow-fail or allow-unconstrained option, then the report, region,
crossing and hold checks and packing. The RTL of every later commit of this
pass is that of 2e6f401. Eight runs went side by side with three full-length
simulations, so the run times are those of a loaded machine. A run that had
not routed by 02:11, 80 minutes after its start, was stopped while its
router2 overuse was rising, and is reported with its lowest and its last
router iteration.

Variant B now has one fitter and one pair buffer a channel, as the
requirements' unit list has it. The fitter of B scores with three lanes, its
solver divides through one serial divider and its refit uses one multiplier,
so each fitter with its pair buffer takes about 5,000 logic cells against the
7,511 of the fitter of the second pass (utilization record of this pass).

2 Results
=========

2.1 Utilization
---------------

The packed utilization is the same on every seed of a variant and is listed
below.

===================  ==========  ==========  ==========
Resource             A           B           Device
===================  ==========  ==========  ==========
TRELLIS_COMB (LUT4)  37,296      57,077      83,640
TRELLIS_FF           35,181      52,720      83,640
TRELLIS_RAMW         482         836         10,455
DP16KD (EBR)         102         151         208
MULT18X18D           68          76          156
===================  ==========  ==========  ==========

2.2 Frequencies
---------------

The achieved frequency of every clock is listed below in MHz, with the
target in the heading. A run that did not route gives its lowest and its
last count of overused wires, each with its router iteration. The figures
are those of the detailed timing report, and a clock below its target is
marked with an asterisk.

=======  ==========  ========  ========  ========  ========  ========  ========  ========
Run      Routed      pix       fit       sys       vid       cam0      cam1      eth_rx
                     89.29     69.44     125.00    74.25     74.25     74.25     125.00
=======  ==========  ========  ========  ========  ========  ========  ========  ========
A s1     no, 4,413 at 18, 7,599 at 37
A s2     yes         87.32 *   52.17 *   101.96 *  113.83    106.38    121.33    181.36
A s3     no, 1,443 at 24, 3,065 at 51
A s4     yes         95.41     77.12     93.02 *   103.57    108.32    116.29    175.78
B s1     yes         51.80 *   60.52 *   88.47 *   101.16    116.73    101.20    181.88
B s2     no, 140 at 30, 6,186 at 221
B s3     no, 15 at 169, 4,983 at 411
B s4     no, 2,585 at 18, 12,936 at 45
=======  ==========  ========  ========  ========  ========  ========  ========  ========

No seed of either variant meets every clock. Seed 4 of variant A meets
every clock but the system clock, and it is the first run of this design to
meet the pixel clock. The video, camera and receive clocks pass on every
routed run.


3 Worst Paths and Causes
========================

The worst path of each failing clock on the routed runs is listed below.
Routing is 80 to 96 percent of every one.

=======  =====  ========  ========  ==========================================================
Run      Clock  Delay     Routing   Path and cause
=======  =====  ========  ========  ==========================================================
A s4     sys    10.75 ns  9.09 ns   register request stage to the register file's write
                                    clamps; the stage and the file lie far apart in the host
                                    region
A s2     sys    9.81 ns   8.14 ns   the same path
A s2     fit    19.17 ns  16.33 ns  refit result to the refit register file through the one
                                    96-bit adder of the refit, 95 steps
A s2     pix    11.45 ns  11.04 ns  segmenter back-end accept to its motion register, a wide
                                    enable across the core
B s1     pix    19.31 ns  17.85 ns  inside the frame writer of camera 1, whose logic the placer
                                    spreads between the camera on the left and the SDRAM ports
                                    on the right
B s1     fit    16.52 ns  12.86 ns  refit register file to its accumulator through the 96-bit
                                    adder, 145 steps
B s1     sys    11.30 ns  10.05 ns  local MAC register of the register file to the receiver's
                                    address compare
=======  =====  ========  ========  ==========================================================

The fitter's refit adder came from the area work of this pass, which
replaced several adders by one inverting 96-bit adder. Out of context the
fitter met 92.6 MHz, so the chain is slow only where the full device
stretches it. The frame writer is in no region, so the placer pulls its
input side to the capture and its output side to the ports. Constraining it
to the SDRAM region is the next fix (section 4). The system clock's worst
paths run between units of the host region, which was widened to cover
where the analytic solve puts them, so the units can lie 40 to 60 tiles
apart.


4 Variant B with a Fitter per Channel
=====================================

Variant B with a fitter per channel was tried three ways in this pass. The
attempts are listed below.

==========  ====================================  ==========================================
Attempt     Change                                Outcome
==========  ====================================  ==========================================
1           tight floorplan, channels in the      legalisation 21 minutes, HPWL 828,123;
            upper and lower halves, seed 1 of     stopped in detailed placement after 28
            8ac5b93                               minutes (floorplan document, section 4)
2           widened floorplan of this record,     seed 1 routed (figures above); seeds 2 to
            seeds 1 to 4 of 2e6f401               4 did not converge
3a          heap placer with the same regions,    the heap legaliser found no place for a
            seed 1                                fitter lane register of channel 0 and
                                                  stopped
3b          channel regions removed, shell        lowest 976 overused wires at iteration
            regions kept, seed 1                  31, 8,212 at 56 when stopped
3c          frame writers put in the SDRAM        lowest 204 at iteration 44, 2,523 at 96
            region, seed 1                        when stopped
==========  ====================================  ==========================================

Variant B with a fitter per channel routed on seed 1 of the committed
floorplan. In the previous pass eight runs with a fitter per channel never
routed, at 64,959 logic cells. The fitter of this pass is about 2,500 cells
smaller a channel, and B now takes 57,077 logic cells, fewer than the
57,825 of the shared fitter. One fitter serves each channel, so the shared
fitter and its departure from the plan are gone. Only one seed of four
routed, so B still routes narrowly.

Variant A was also placed and routed without regions on seeds 1 and 3 of
the same netlist, to measure the floorplan. Both routed, in 30 and about 20
minutes. Seed 1 reached pix 59.83, fit 51.66 and sys 91.09 MHz, and seed 3
pix 78.99, fit 60.25 and sys 96.53 MHz. With the regions neither of these
seeds routed, so the regions cost A routability on them, while the best
figures of this pass, seed 4, came from a run with the regions.

5 Checks
========

The checks of the routed runs are listed below.

=======  ==============  ==================  ==================  ==========
Run      Regions         Crossings           Hold, worst (ns)    Bitstream
=======  ==============  ==================  ==================  ==========
A s2     8 cells out     pass                +0.237, incomplete  packed
A s4     3 cells out     pass                +0.437, incomplete  packed
B s1     1 cell out      3 reset arrivals    +0.237, incomplete  packed
                         over one period
=======  ==============  ==================  ==================  ==========

The region check found cells one or two tiles outside their regions in
every routed run. In B seed 1 the one cell is the register that Yosys merged
from the system-side resets, with 3,627 loads, at column 88 against the
SDRAM region's 90. In A seed 2 five synchronizer registers of camera 1 lie
in row 39 against the region's 40, and three cells of the video port's
request FIFO lie in column 89. Which step of nextpnr moves them after the
legaliser was not found.

The crossing check of B seed 1 fails on three crossing resets, whose
arrivals from the raw domain resets were 8.70, 8.74 and 9.44 ns against one
system clock period of 8.00 ns: the receive parse and receive resets (X14,
X15) and the system side of camera 1's capture crossing (X13). Both routed
seeds of A pass every row.

The hold check found no same-clock input at or below zero in any routed
run. It ends incomplete, with code 2, because the timing database has no
hold figure for the ODDRX1F transmit registers, and it does not model clock
skew.

The placement pictures are ``placement_A.png`` (A, seed 4) and
``placement_B.png`` (B, seed 1). Red is the matcher, blue the fitter,
yellow the pair buffer and motion unit and green the segmenter, with
channel 1 in darker shades. Purple is camera capture, orange the SDRAM
ports and controller, teal the host port and magenta video out, and the
lines are the region outlines.


6 What Failed or Went Unchecked
===============================

No run meets every clock. The system clock misses on every routed run
(best 101.96 MHz of 125), the fit clock on A seed 2 and B seed 1, and the
pixel clock on all but A seed 4. Three of four seeds of each variant did not
route within 80 minutes. The region and crossing checks fail on the runs
named above. The I/O timing of the pins was not checked against the
interface timing budgets. The log of B seed 2 was lost: when it was
stopped, the check step of its make target started the place and route
again, and that run was stopped too. The figures of B seed 2 are those read
from its log before it was stopped. The make target now fails a seed
without a routed design instead. The bitstreams were not kept.

