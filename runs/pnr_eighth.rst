.. ---------------------------------------------------------------------------
.. pnr_eighth.rst   eighth place-and-route pass, centring and rip-up
.. ---------------------------------------------------------------------------

==================================
Eighth Place-and-Route Pass
==================================

1 Cause and Fix
===============

In the closure runs of 015015b (seventh place-and-route record, section
4.3) no run of B met the system clock, at 109.79 to 113.29 MHz, and A met
it on none of four seeds. The worst path to every register of each run was
listed by ``tools/endpoint_paths.py`` from the routed delay files. Of the
eight worst system paths, four had no logic cell at all. They ran from a
reset stage to its loads, 8.44 to 9.00 ns, each over 8 ns of routing: the
transmitter's stage (A seed 4), the receiver's system stage (B seed 3), a
camera health stage (A seed 3) and a capture crossing reset (A seed 2).
The others were logic of four to seven LUT levels between registers placed
far apart, the SDRAM arbiter's request choice (A seed 1, B seed 1), a
segment port's FIFO write enable (B seed 2) and the video I2C master's start
(B seed 4). The pixel paths above 10 ns had the same two forms, wide enables
such as the matcher's input valid (692 loads) and logic such as the
matcher's best-score tracker, whose clock enables took 5.7 ns of routing on
B seed 1.

A wire length placer leaves the driver of a wide net anywhere inside the
box of its loads, because every position there costs the same. The reset
stages and wide enables of these runs lay 45 to 104 tiles from their
farthest load. Three changes were made to the flow in commits adaa27a and
474e8f4.

======================================  ==========================================================
Change                                  Effect
======================================  ==========================================================
Fan-out centring before routing         each register of 24 loads or more, and the first stage
(``doc/floorplan.rst`` section 5.3)     of each input synchronizer, moves to the free site nearest
                                        the point of least largest distance to its nets; 180 to
                                        265 registers move in each run
Timing-driven rip-up (``--tmg-ripup``)  the router takes back the wires of failing connections
                                        once the overuse is gone; the watch runs a stalled router
                                        again without it (``doc/floorplan.rst`` section 7)
Hold band by either block RAM clock     the register of the pair buffer that fed a DIB pin of a
                                        36-bit block RAM from the band, and failed hold by 0.225
                                        ns on A seed 4, is now moved
======================================  ==========================================================

The rip-up alone was tried first on the netlists and placements of 015015b,
seeds 1, 3 and 4 of B and 1 and 4 of A. The achieved frequencies in MHz are
listed below. The placements are those of the closure runs, because the
placement does not depend on the router option.

=======  ==================  ==================  ==================
Run      sys, 015015b        sys, rip-up         pix, rip-up
=======  ==================  ==================  ==================
A s1     121.82              121.82              89.40
A s4     111.11              128.40              94.60
B s1     113.29              123.69              90.97
B s3     111.27              124.94              91.12
B s4     113.03              125.41              92.07
=======  ==================  ==================  ==================

B seed 2 with the rip-up reached zero overuse at router iteration 66 with 10
arcs failing their slack, and repeated the same iteration until it was
stopped at 515. Router2 of nextpnr 0.11 has no limit on these iterations,
which is why the watch now stops a router that stays at zero overuse for 20
iterations.

2 Runs of the Flow on the Earlier Netlists
==========================================

Set 9 placed and routed the netlists of 344ba15, which are those of
015015b, with the flow of adaa27a, seeds 1 to 4 of both variants, through
``make -f flow/flow.mk pnr`` with the synthesized netlists copied in. The
outcome of each run is listed below in the form of the seventh record, the
target in the heading and a miss marked with an asterisk. B seeds 2 and 3
stalled in the rip-up and were run again without it, with the centring, and
both diverged. The retry of the flow has since left the centring out as
well (commit deeef61), so that it repeats the flow of 015015b.

=======  ======  ======  =======  ======  ======  ======  ======  ==========================================
Run      pix     fit     sys      vid     cam0    cam1    eth_rx  Outcome
         89.29   69.44   125.00   74.25   74.25   74.25   125.00
=======  ======  ======  =======  ======  ======  ======  ======  ==========================================
9 A s1   89.89   87.59   125.14   107.35  99.96   90.41   180.86  routed at iteration 50, every check passed
9 A s2   89.07*  76.85   127.44   110.28  99.40   95.10   186.08  routed at iteration 44
9 A s3   89.09*  73.51   134.81   103.76  91.58   101.66  174.13  routed at iteration 150
9 A s4   89.90   77.40   126.06   98.25   89.50   100.10  194.33  routed at iteration 73, every check passed
9 B s1   90.41   88.61   124.89*  113.16  110.47  93.85   165.29  routed at iteration 159
9 B s2   -       -       -        -       -       -       -       rip-up stalled at iteration 108 with 7
                                                                  arcs failing; again without it, diverged
                                                                  at iteration 31, lowest 2,121 at 20
9 B s3   -       -       -        -       -       -       -       rip-up stalled at iteration 93 with 11
                                                                  arcs failing; again without it, diverged
                                                                  at iteration 22, lowest 11,189 at 10
9 B s4   89.86   88.93   133.19   97.52   81.10   91.96   178.13  routed at iteration 69, every check passed
=======  ======  ======  =======  ======  ======  ======  ======  ==========================================

The report, region, crossing, hold and I/O checks passed on A seeds 1 and 4
and B seed 4, and the shell check passed on seeds 1 and 4. So with no change
of RTL, seed 4 met every clock in both images. A seeds 2 and 3 missed the
pixel clock by 0.22 and 0.20 MHz, on the matcher's tracker and template
store paths, and B seed 1 the system clock by 0.11 MHz on a segment port's
FIFO write enable.

A broader form of the centring step, which also moved every other register
lying 16 tiles or more beyond its least distance, moved 4,024 registers of
A seed 2. Its router had 117 to 141 arcs failing at iterations 18 to 46,
where the runs of set 9 had none, because the step lengthens a short
critical input of a register to shorten a long connection that has slack.
Its runs were stopped and the form was not kept.

3 RTL Changes
=============

The worst paths of the 015015b runs that remained after the flow changes
were logic between registers, and the units were changed at their causes
without a change of function. Each change keeps every output of its unit
in every clock, apart from the list port, whose words spend one more pixel
clock inside it (section 7). The changes and the out-of-context timing of
each unit are listed below, by the method of the unit timing record (section
1) against 167 MHz for the system clock and 119 MHz for the pixel clock, on
seeds 1 and 2, in MHz. "Before" is the RTL of 6a387a1.

==========================  =====================================================  ================  ================
Unit                        Change                                                 Before            After
==========================  =====================================================  ================  ================
SDRAM arbiter               one round-robin flag per port, one-hot grants,         259.5, 245.6      306.1, 350.3
                            separate write and read address registers
SDRAM controller            staged one-hot decisions, registered wait ends,        206.1, 213.3      221.6, 218.2
                            per-bank timer updates
SDRAM write port            FIFO with successor registers, block RAM output        196.7, 192.8      206.7, 217.7
                            register, hold flags from the phase alone
SDRAM segment port          the same FIFO, full flag one LUT after the enable      198.9, 190.1      230.4, 234.1
Ethernet receiver (sys)     frame-start clear and word flags from registers,       194.97, 192.53    217.30, 209.12
                            header sum from its own operand register
Ethernet transmitter        one-hot source selects in kept copies, header load     224.11, 218.39    232.02, 225.78
                            flags of six sections, checksum from two registers
Event unit                  count changes as registered bit-pair flags             285, 246          393, 400
Status builder              microsecond tick from registered pair flags            240, 259          266, 236
Camera health               abort landing without the frame compare                242, 251          249, 253
MDIO master                 tick and bit compares registered                       246, 244          304, 318
I2C master                  one-hot state and step, registered tick compares       202, 213          293, 287
Video select                watched channel registered, word-index flags           194, 187          200, 199
Matcher, A                  tracker flags a clock early, registered enables per    134.08, 139.22    133.39, 128.09
                            group, stream flags and template loads registered,
                            per-buffer valid copies, bank selects per bank group
Matcher, B                  the same                                               132.89, 131.82    129.67, 135.15
Segmenter back end, B       labeller root bit, one- and two-label tests without    113.55, 115.18    139.68, 137.40
                            carry chains, next search group registered
Segmenter front end, B      FIFO read pointers pre-incremented, pass and map       137.57, 136.74    142.11, 127.50
                            registered, record enables from the idle register
Segmenter front end, A      the same                                               138.47, 138.91    142.21, 148.46
List port (pix)             word and header compare registered beside the FIFO,    186.71, 192.05    191.98, 192.60
                            room and cut from next-state counts
==========================  =====================================================  ================  ================

The matcher's figure out of context is set by block RAM paths without logic
both before and after, and its tracker paths change little there because
the compact placement hides the enable spread that gave 13.32 ns on B seed
1 of 015015b. The worst arrival of its tracker class went from 6.69 and
7.13 ns to 6.35 and 6.96 ns on A. The front end's figure of B seed 2 after
the change comes from the scout's strip-interval tracker, which was not
changed.

The receiver, transmitter, camera health, status builder and event unit
took the reset off pure data registers, each read only under a valid that
keeps its reset. They are listed in ``doc/clocks_resets.rst`` section 2.6,
and the Ethernet testbench checks each of its registers at every qualified
read against a written flag. The reset loads of the receiver's system stage
fell from 421 to 229 and of the transmitter's stage from 175 to 92 in the
synthesized netlists.

Each unit's testbench passed on its changed RTL, and ``make -j2 -f
tb/tb.mk tb-top`` passed on each branch. The arbiter, controller, Ethernet
units, host units and matcher were each run beside the RTL of 6a387a1 in
simulation with random traffic and resets, clock by clock, and no output
differed. Those side-by-side benches are not committed.

4 Closure Runs of e0f3e27
=========================

4.1 Runs
--------

Commit e0f3e27, whose RTL and flow are those of 54b19d6, was cloned into an
empty folder with an empty ``build/`` and built with ``make pnr-all`` (set
10). The run synthesized both variants and placed and routed seeds 1 to 4
of each side by side, with the committed LPF and floorplan and without an
allow-fail or allow-unconstrained option. The report, region, crossing,
hold and I/O checks and the packing ran on every routed design, and the
shell check on every seed with both images routed. The outcome of each run
is listed below in the form of section 2.

========  ======  ======  =======  ======  ======  ======  ======  ==========================================
Run       pix     fit     sys      vid     cam0    cam1    eth_rx  Outcome
          89.29   69.44   125.00   74.25   74.25   74.25   125.00
========  ======  ======  =======  ======  ======  ======  ======  ==========================================
10 A s1   93.04   88.98   136.65   87.95   102.79  93.65   184.95  routed at iteration 38, every check passed
10 A s2   -       -       -        -       -       -       -       rip-up diverged at iteration 166, overuse
                                                                   1,008, lowest 30 at iteration 82
10 A s3   94.03   72.17   141.88   104.23  90.30   124.27  181.59  routed at iteration 71, every check passed
10 A s4   102.01  87.28   138.58   99.41   81.53   89.19   191.90  routed at iteration 47, every check passed
10 B s1   94.45   81.25   133.53   104.48  96.76   88.90   166.42  routed at iteration 59, every check passed
10 B s2   88.74*  86.54   133.71   117.91  99.68   90.96   191.57  routed at iteration 55
10 B s3   94.97   86.25   130.40   99.74   94.14   87.97   176.09  rip-up stalled at iteration 126 with 45
                                                                   arcs failing; again without it, routed at
                                                                   iteration 96, every check passed
10 B s4   95.16   88.06   131.27   109.69  104.74  82.09   164.61  rip-up stalled at iteration 123 with 38
                                                                   arcs failing; again without it, routed at
                                                                   iteration 66; hold and crossing failed
========  ======  ======  =======  ======  ======  ======  ======  ==========================================

The committed seed 1 and seed 3 met every clock and passed every check in
both images. The netlist of A synthesized in a second checkout was
identical, and a second run of A seed 1 from it wrote the same
configuration file byte for byte. The packed designs take 37,053 logic
cells and 34,626 flip-flops in A and 57,195 and 51,664 in B, with 102 and
151 EBR and 67 and 74 multipliers.

4.2 Checks
----------

The checks of each routed run are listed below. The crossing column gives
the smallest margin of any row and the row that sets it, the hold column
the worst slack of the hold check and the I/O column the smallest margin
of the I/O timing check.

========  ======  ================================  ================  ===========  ======
Run       Region  Crossing                          Hold (ns)         I/O (ns)     Shell
========  ======  ================================  ================  ===========  ======
10 A s1   pass    2.810, X13 camera 0 reset         0.002             0.150        pass
10 A s3   pass    1.348, X13 camera 0 reset         0.002             0.150        pass
10 A s4   pass    1.221, X13 camera 0 reset         0.009             0.150        pass
10 B s1   pass    1.369, X51 camera 0 I2C reset     0.002             0.150        pass
10 B s2   pass    2.096, X51 camera 0 I2C reset     0.002             0.150        -
10 B s3   pass    0.120, X55 camera 1 SDA           0.002             0.150        pass
10 B s4   pass    -0.131, X55 camera 1 SDA, fail    -0.090, fail      0.150        pass
========  ======  ================================  ================  ===========  ======

The shell check of seeds 1, 3 and 4 found the 287 cells of the lock (8
DCCA, 19 DP16KD, 1 EHXPLLL, 76 IOLOGIC, 39 SIOLOGIC and 144 TRELLIS_IO) on
one site in both images. Of the shell's logic, 35 LUT cells, 22 registers
and 2 distributed RAM write ports took the same site by chance, and 8,697
LUT cells, 12,258 registers and 93 write ports with the same name took
different sites, all inside their regions. The 2,455 LUT cells and 4,004
registers of the shell that take no region, mainly the camera captures and
their stream stages, the sensor I2C masters, the first-use records and the
register file's configuration crossings, were placed freely in each image
(``doc/floorplan.rst`` section 1). The check of seed 2 stopped on the missing design of A. The
smallest I/O margin of every run is the RGMII transmit data after the
clock edge at the PHY, which rests on assumed figures.

4.3 Worst Paths
---------------

The worst path of the pixel, fit and system clocks of each routed run was
read from nextpnr's report. The pixel and system paths of the runs that
met their clocks are listed below with the routing share, to show what
sets the remaining margin.

========  =====  ========  ========  ==========================================================
Run       Clock  Path      Routing   From and to
========  =====  ========  ========  ==========================================================
10 A s1   pix    10.75 ns  9.87 ns   matcher input start of frame to a tracker counter, 2 LUTs
10 A s1   sys    7.32 ns   6.03 ns   status builder's decision to its enable, 4 LUTs
10 A s3   fit    13.86 ns  12.15 ns  fitter issue flags to the motion history's distributed
                                     RAM, 7 LUTs over columns 32 to 82
10 B s1   pix    10.59 ns  9.71 ns   channel 1 matcher input start of frame to a tracker
                                     counter, 2 LUTs
10 B s1   sys    7.49 ns   5.78 ns   register file's capture address to a read word, 6 LUTs
10 B s2   pix    11.27 ns  9.56 ns   camera 0 frame writer, input end of frame through take,
                                     row end, loss and good-end terms to the guard slot enable,
                                     6 LUTs over columns 62 to 95 of row 28
========  =====  ========  ========  ==========================================================

The pixel miss of B seed 2 is a path of six LUT levels inside the frame
writer whose cells the placer spread along row 28 of the writer's region,
columns 60 to 100 of rows 23 to 45. Its 9.56 ns of routing is 85 percent of
the path.

4.4 Stopped and Retried Runs
----------------------------

A seed 2 fell to 30 overused wires at router iteration 82 with the rip-up,
stayed between 30 and 100 to iteration 123 while the rip-up took back the
wires of 4 to 104 failing arcs, and rose to 1,008 at iteration 166, where
the divergence rule stopped it after 1,451 s. The flow then retried only a
stalled router, so A seed 2 wrote no design. B seeds 3 and 4 reached zero
overuse at iterations 107 and 104, repeated it with 45 and 38 arcs failing
until the stall rule stopped them at 126 and 123, and routed without the
rip-up and without centring. The overuse of A seed 2 at every sixth
iteration is listed below.

=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Iteration  4      16     28     40     52     64     76     88     100    124    166
Overuse    11101  828    235    147    99     51     39     58     50     98     1008
=========  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

B seed 4 failed twice in its retry. Camera 1's SDA synchronizer took 8.131
ns from its ball against the bound of 8 ns (row X55), because the retry
ran without the input-stage centring, and a median filter register of
channel 1 at X71/Y45, one row above the column-state block RAM at X71/Y46,
reached its address input ADB3 over one pip in 0.465 ns and failed the
hold check by 0.090 ns. The hold step had left it there because neither its
own slot nor a slot emptied by moving single cells aside was free within
12 tiles. The same step left two such registers of B seed 1, eight counter
registers of A seed 4 and eight of B seed 2 in a band, whose routes were
long enough to pass.

5 Flow Changes after Set 10
===========================

5.1 Changes
-----------

The failures of set 10 and a review of the changed flow led to the changes
listed below. None changes the RTL or the netlists.

=======  =================================================  ===============================================
Commit   Change                                             Cause
=======  =================================================  ===============================================
a8fdbb4  a macro is a centring candidate when any of its    row D8; the packed netlists of e0f3e27 hold no
         registers has 24 loads or more                     such macro, and A seed 1 wrote the same
                                                            configuration file with the change
a8fdbb4  ``MTD_CENTRING`` set in ``flow/flow.mk``, a check  row D11
         row of rule ``fixed``
a8fdbb4  a diverged rip-up run is retried, and the first    A seed 2 of set 10 diverged with the rip-up
         run's trend and log are kept                       and wrote no design
a8fdbb4  a one-slice macro left in a hold band may take     B seed 4 of set 10 failed hold by 0.090 ns at a
         another slice letter and half                      block RAM address input
a8fdbb4  the retry centres the input stages                 B seed 4 of set 10 failed row X55 at 8.131 ns
                                                            in its retry without centring
717d0cd  findings E1 to E12 of the review of a8fdbb4        ``doc/design_review.rst`` section 4
740e4c1  the retry of a stalled run leaves all centring     B seed 3 of set 11, section 5.2
         out again, and only a diverged run keeps the
         input stages centred
=======  =================================================  ===============================================

5.2 Set 11
----------

Commit a8fdbb4 was built with ``make pnr-all`` from a fresh clone in the
way of section 4 (set 11). The outcome of each run is listed below.

========  ======  ======  =======  ======  ======  ======  ======  ==========================================
Run       pix     fit     sys      vid     cam0    cam1    eth_rx  Outcome
          89.29   69.44   125.00   74.25   74.25   74.25   125.00
========  ======  ======  =======  ======  ======  ======  ======  ==========================================
11 A s1   93.04   88.98   136.65   87.95   102.79  93.65   184.95  as set 10, every check passed
11 A s2   91.89   69.58   136.59   96.10   99.66   109.84  195.47  rip-up diverged as in set 10; again without
                                                                   it with the input stages centred, routed
                                                                   at iteration 132, every check passed
11 A s3   94.03   72.17   141.88   104.23  90.30   124.27  181.59  as set 10, every check passed
11 A s4   102.01  87.28   138.58   99.41   81.53   89.19   191.90  as set 10, every check passed
11 B s1   91.58   84.53   132.29   92.06   95.52   93.14   195.73  two median registers took another slot,
                                                                   routed at iteration 88, every check passed
11 B s2   88.74*  86.54   133.71   117.91  99.68   90.96   191.57  as set 10
11 B s3   106.80  79.75   108.65*  103.31  93.15   87.48   173.52  rip-up stalled as in set 10; again without
                                                                   it with the input stages centred, routed
                                                                   at iteration 62
11 B s4   90.19   88.72   124.39*  115.61  100.88  73.71*  161.73  three macros took another slot, routed at
                                                                   iteration 62 with the rip-up
========  ======  ======  =======  ======  ======  ======  ======  ==========================================

The region, crossing, hold and I/O checks passed on every routed run of
set 11, and the shell check on every seed. The hold failure and the X55
failure of B seed 4 were gone, with a worst hold slack of 0.002 ns and an
X55 arrival of 4.697 ns. The moved macros changed the routing of B seed 4,
which now missed the system clock on the register file's capture address to
a read word (8.04 ns, 6 LUTs) and camera 1's clock on the capture's line
end decode, which lay 81 columns from the camera's balls (13.57 ns, 11.61
ns of routing). B seed 3 stalled at the same iteration as in set 10, and
its retry with the input stages centred missed the system clock on the
register file's reset stage to a scratch register, 9.20 ns with 8.39 ns
of routing over 36 columns, where its retry without centring had met every clock. So
B closed on seed 1 alone, and the retry of a stalled run was set back to no
centring in 740e4c1.

Commit 717d0cd, whose floorplan script changes no step for these
netlists, was built the same way (set 12). Every run repeated set 11 to
the last figure of nextpnr's report.

5.3 Set 13
----------

Commit 740e4c1 was built the same way (set 13). Its runs repeated those of set 11
to the last figure of nextpnr's report, except the retry of B seed 3,
which left the centring out and repeated B seed 3 of set 10. The outcome
of each run is listed below.

========  ======  ======  =======  ======  ======  ======  ======  ==========================================
Run       pix     fit     sys      vid     cam0    cam1    eth_rx  Outcome
          89.29   69.44   125.00   74.25   74.25   74.25   125.00
========  ======  ======  =======  ======  ======  ======  ======  ==========================================
13 A s1   93.04   88.98   136.65   87.95   102.79  93.65   184.95  routed at iteration 38, every check passed
13 A s2   91.89   69.58   136.59   96.10   99.66   109.84  195.47  rip-up diverged at iteration 166; again
                                                                   with the input stages centred, routed at
                                                                   iteration 132, every check passed
13 A s3   94.03   72.17   141.88   104.23  90.30   124.27  181.59  routed at iteration 71, every check passed
13 A s4   102.01  87.28   138.58   99.41   81.53   89.19   191.90  routed at iteration 47, every check passed
13 B s1   91.58   84.53   132.29   92.06   95.52   93.14   195.73  routed at iteration 88, every check passed
13 B s2   88.74*  86.54   133.71   117.91  99.68   90.96   191.57  routed at iteration 55
13 B s3   94.97   86.25   130.40   99.74   94.14   87.97   176.09  rip-up stalled at iteration 126; again
                                                                   without centring, routed at iteration 96,
                                                                   every check passed
13 B s4   90.19   88.72   124.39*  115.61  100.88  73.71*  161.73  routed at iteration 62
========  ======  ======  =======  ======  ======  ======  ======  ==========================================

The checks of each run of set 13 are listed below in the form of section
4.2. The shell check passed on seeds 1 to 4 with the counts of section 4.2,
and all eight bitstreams were packed. ``make pnr-all`` ended with an error
for the timing misses of B seeds 2 and 4.

========  ======  ================================  ================  ===========  ======
Run       Region  Crossing                          Hold (ns)         I/O (ns)     Shell
========  ======  ================================  ================  ===========  ======
13 A s1   pass    2.810, X13 camera 0 reset         0.002             0.150        pass
13 A s2   pass    3.003, X51 camera 0 I2C reset     0.009             0.150        pass
13 A s3   pass    1.348, X13 camera 0 reset         0.002             0.150        pass
13 A s4   pass    1.221, X13 camera 0 reset         0.009             0.150        pass
13 B s1   pass    1.369, X51 camera 0 I2C reset     0.002             0.150        pass
13 B s2   pass    2.096, X51 camera 0 I2C reset     0.002             0.150        pass
13 B s3   pass    0.120, X55 camera 1 SDA           0.002             0.150        pass
13 B s4   pass    1.551, X51 camera 0 I2C reset     0.002             0.150        pass
========  ======  ================================  ================  ===========  ======

So both images meet every clock and pass every check on the committed
seed 1 and on seed 3, and A does on all four seeds. The runs of set 13
whose placement differs from set 10 are A seed 2, B seed 1 and B seed 4,
and B seed 3 is that of set 10 with new worst paths read. Their worst
paths are listed below in the form of section 4.3.

========  =====  ========  ========  ==========================================================
Run       Clock  Path      Routing   From and to
========  =====  ========  ========  ==========================================================
13 A s2   fit    14.37 ns  11.77 ns  fitter solver's translation reject through a carry chain,
                                     17 LUTs, 0.03 ns inside the 14.40 ns period
13 A s2   pix    10.88 ns  9.17 ns   segmenter front end's frame start to the scout's fetch
                                     pop, 6 LUTs
13 A s2   sys    7.32 ns   6.26 ns   SDRAM write port 1's data FIFO read enable to its block
                                     RAM
13 B s1   pix    10.92 ns  10.04 ns  channel 0 matcher input start of frame to a tracker
                                     counter, 2 LUTs over columns 4 to 29
13 B s1   sys    7.56 ns   5.85 ns   transmitter state to its count, 6 LUTs
13 B s3   sys    7.67 ns   6.60 ns   SDRAM write port 1's data FIFO read enable to its block
                                     RAM
13 B s4   sys    8.04 ns   6.33 ns   register file's capture address to a read word, 6 LUTs,
                                     miss
13 B s4   cam1   13.57 ns  11.61 ns  camera 1 capture's hsync register at its ball to the
                                     line end decode 81 columns away, 7 LUTs, miss
========  =====  ========  ========  ==========================================================

The fit clock of A seed 2 passes with the smallest margin of any clock of
the closed runs. The report lines of the committed seed of B are shown
below.

::

    Info: Max frequency for clock   '$glbnet$clk_vid$TRELLIS_IO_IN': 92.06 MHz (PASS at 74.25 MHz)
    Info: Max frequency for clock   '$glbnet$eth_rxc$TRELLIS_IO_IN': 195.73 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$cam1_pclk$TRELLIS_IO_IN': 93.14 MHz (PASS at 74.25 MHz)
    Info: Max frequency for clock '$glbnet$cam0_pclk$TRELLIS_IO_IN': 95.52 MHz (PASS at 74.25 MHz)
    Info: Max frequency for clock           '$glbnet$shell.sys_clk': 132.29 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                 '$glbnet$fit_clk': 84.53 MHz (PASS at 69.44 MHz)
    Info: Max frequency for clock                 '$glbnet$pix_clk': 91.58 MHz (PASS at 89.29 MHz)
    check_shell: pass

6 Before and After
==================

The closure sets of 015015b (seventh place-and-route record, section 4)
and of this record are compared below. A run counts as closed when it
meets every clock and passes the report, region, crossing, hold and I/O
checks.

=========================  ==================  ==================  ==================
Result                     015015b             e0f3e27, set 10     740e4c1, set 13
=========================  ==================  ==================  ==================
A runs routed              4 of 4              3 of 4              4 of 4
A runs closed              0                   3 (seeds 1, 3, 4)   4
A system clock, MHz        111.11 to 121.82    136.65 to 141.88    136.59 to 141.88
B runs routed              4 of 4              4 of 4              4 of 4
B runs closed              0                   2 (seeds 1, 3)      2 (seeds 1, 3)
B system clock, MHz        109.79 to 113.29    130.40 to 133.71    124.39 to 133.71
B pixel clock, MHz         75.05 to 93.63      88.74 to 95.16      88.74 to 94.97
Seeds closed in both       none                1 and 3             1 and 3
Worst hold slack, ns       -0.225              -0.090              0.002
Smallest crossing margin   -0.449 (X55)        -0.131 (X55)        0.120 (X55)
=========================  ==================  ==================  ==================

7 What Failed or Went Unchecked
===============================

B seed 2 missed the pixel clock in every set on the frame writer path of
section 4.3, and the writer was not changed. B seed 4 missed the system clock and camera 1's clock
in sets 11 to 13 after three of its macros took another slot (section 5.2),
and B seed 3 missed the system clock in set 11 with the input stages
centred in its retry. The retry settings
of 740e4c1 were chosen from the outcomes of sets 10 and 11 on this
netlist, so they carry no evidence for another netlist (section 5.2).

The list port's words spend one more pixel clock inside it since the
change of section 3, and its room flag sees the read count one clock late,
so a payload that arrives within that clock of a slot freeing is dropped
and counted. No scenario makes a payload arrive in that clock.

The first run's log and trend of a retried run are kept only since
a8fdbb4, so the stalled first runs of B seeds 3 and 4 of set 10 are known
only from the watch's outcome line. The line coverage and the full-length
runs were not repeated on the RTL of e0f3e27, and no run was made on a
board. The slot move of the hold step was tested inside nextpnr only by
the runs of sets 11 to 13 and a design of seven cells.
