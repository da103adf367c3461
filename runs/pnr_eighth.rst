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
clock inside it (section 6). The changes and the out-of-context timing of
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
