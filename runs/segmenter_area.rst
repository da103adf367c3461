.. ---------------------------------------------------------------------------
.. segmenter_area.rst   unit utilization and the segmenter reduction
.. ---------------------------------------------------------------------------

==========================================
Unit Utilization and Segmenter Area
==========================================

1 Method
========

``make utilization`` runs ``tools/unit_utilization.py``, which synthesizes
each variant once with ``synth_ecp5 -top mtd_top -nowidelut -noflatten`` and
adds up the cells below each unit's instances. Logic cells are counted as
LUT4 + 2 CCU2C + 4 DPR16X4, which is nextpnr's count of logic cells before
packing. The hierarchy is kept, so no constant or shared logic crosses a
unit boundary, and the counts lie a little above those of the flattened
images. The estimates are the requirements' figures for one unit. The fitter
of variant B serves both channels, so its row is compared with twice the
estimate of one fitter with its pair buffer.

The script ends with code 2 when a listed instance is missing from the
netlist, a unit holds no cells, a cell has an unknown type or the netlist
cannot be read. ``--self-test`` checks a good netlist and six bad ones, and a
netlist cut short after 100,000 characters ended with
``ERROR ... not JSON (Unterminated string ...)`` and code 2.

Units that were not changed moved by up to 2 percent between the two runs
below (Ethernet and register bus 5,565 and 5,484 logic cells at the same
RTL), which is the spread of the ABC mapping.

2 Cause
=======

At commit 7c99c46 the segmenter took 9,528 logic cells in variant A and
9,375 in variant B, against estimates of 8,000 and 6,500. The breakdown
showed two scouts of 1,665 cells each in variant B, which scheduled the strip
fetches of the two references at two pixels a clock, and two strip caches
whose byte steering took 336 cells each. No multiplier was mapped to logic
in the segmenter or the motion unit: after the DSP mapping both held only
adder-only ``$macc`` cells, beside 6 and 8 MULT18X18D.

3 Fix
=====

The strip cache is banked by source row parity and column parity, each
entry holding the two pixels of one parity in a word, so each bank gives
exactly one of the four bilinear pixels. The pixels leave by parity, and the
warp swaps the interpolation weight to 16 - f instead, which gives the same
integer (commit 78e527e). The cache fell from 336 to 46 cells and still
uses 8 block RAMs.

One scout now serves both references (df7984d). It scans each row once
under each map at four pixels a clock, so a row takes W / 2 clocks and two
drains, and the scout stays ahead of the one-pixel issue. The first pixel of
a group is exact from the accumulators, and the other three follow from it
by the whole part of k m11 and one carry of the low byte (787d44e). The tag
tables of the two references share one block RAM. A scout at two pixels a
clock for both references was tried first and saved 1,040 cells in variant
B, but on the CI geometries it slowed the issue at an ideal port from 1.02
to 1.04 clocks a pixel up to 1.13 to 1.18, so it was not kept.

The out-of-context runs of df7984d missed 119 MHz on one seed of variant B
(117.52 MHz) and met it by 1 to 2 MHz on the others. The worst paths ran from
the shared fetch queue's RAM through the router's choice, through the merge
of the two pixel pairs, and through the change test. The queue head, the
merge compares and each reference's change test are now registered
(787d44e). The change test's text is unchanged, so the planted faults of the
testbenches still apply.

4 Results
=========

The segmenter of channel 0 is listed below in logic cells, before
(7c99c46) and after (787d44e), from ``make utilization``.

===========================  ========  ========  ========  ========
Sub-unit                     A before   A after  B before   B after
===========================  ========  ========  ========  ========
Scouts                          3,484     2,442     3,330     2,348
Strip caches, two                 672        92       672        92
Warp coordinates, two             714       714       702       702
Bilinear, two                     186       186       186       186
Router                            234       234       234       234
Frame and mask FIFOs              155       155       155       155
Front-end control and warps       967       943       972       949
Labeller                        1,310     1,310     1,310     1,310
List                              900       900       900       900
Median and dilation               688       688       696       696
Runs and back-end control         218       218       218       218
Segmenter                       9,528     7,882     9,375     7,790
Block RAMs                         27        26        27        26
MULT18X18D                          6         6         6         6
Flip-flops                      6,247     5,707     6,211     5,685
===========================  ========  ========  ========  ========

The front end was placed and routed alone with ``nextpnr-ecp5 --85k
--package CABGA554 --speed 7 --out-of-context --placer static --freq 119
--detailed-timing-report`` on seeds 1 and 2, after ``synth_ecp5
-nowidelut`` of ``mtd_seg_front`` at each variant's parameters. The figures
are listed below, with the earlier front end from the out-of-context unit
timing record.

==============  ===================  ===========  ==========  ===  ====
Front end       Achieved (MHz)       Logic cells  Flip-flops  EBR  MULT
==============  ===================  ===========  ==========  ===  ====
A, earlier      137.9, 136.3, 128.6        6,944              19   6
A, 787d44e      123.44, 133.69             5,191       3,976  18   6
B, earlier      136.2, 137.2, 137.2        6,810              19   6
B, 787d44e      128.06, 137.01             5,164       3,954  18   6
==============  ===================  ===========  ==========  ===  ====

The flattened images of 787d44e were synthesized and packed with
``make -f flow/flow.mk pack-check`` (no placement). The packed counts are
listed below.

=========  ===========  ==========  ===  ====
Variant    Logic cells  Flip-flops  EBR  MULT
=========  ===========  ==========  ===  ====
A               39,618      38,306   97    67
B               54,418      50,636  146    57
=========  ===========  ==========  ===  ====

The worst path of A seed 1 runs from the frame FIFO's read pointer through
the issue decision back into the pointer, with 5.9 ns of its 8.1 ns in
routing. That logic was not changed.

5 Tests
=======

Every test below ran on the RTL of 787d44e.

======================================  ======================================
Test                                    Result
======================================  ======================================
``make lint``                           clean, both variants
``tb-seg-front``, S and T               434 and 434 passed
``tb-seg-front FULL=1``, A and B        434 and 434 passed, 1.002 to 1.004
                                        clocks a pixel at an ideal port
``tb-seg-front-fault``                  caught, 7 failures
``tb-segmenter``, S and T               43 and 43 passed
``tb-segmenter-fault``                  caught, 18 failures
``tb-seg-back``                         586, 586 and 23 passed
``tb-motion``                           1,225 passed
``tb-top``, S and T                     36 of 36 scenarios, 7,488 checks
======================================  ======================================

6 Open
======

The segmenter of variant B stays above its estimate, at 7,790 against 6,500
logic cells, and every segmenter uses 26 block RAMs against 12 and 9. The
back end was not changed. Its list store is a 64-entry distributed RAM of
312 cells, which two block RAMs could replace. The front end meets 119 MHz
with less margin than before on seed 1 of each variant. Place and route of
the whole design, the four-seed runs and the full-size top-level testbench
were not run.
