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
outcome of each run is listed below in the form of the seventh record. B
seeds 2 and 3 stalled in the rip-up and were routed again without it.

.. SET9TABLE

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
