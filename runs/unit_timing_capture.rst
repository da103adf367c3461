.. ---------------------------------------------------------------------------
.. unit_timing_capture.rst   unit timing of the capture-to-writer changes
.. ---------------------------------------------------------------------------

==========================================
Unit Timing of the Capture-to-Writer Path
==========================================

1 Cause and Fix
===============

The worst pixel path of variant B at d7af82b (second full-size place and
route, section 3.2) ran from the capture-to-writer stage through the frame
writer's end-of-line and drop logic into its decision register, with 13.58 ns
against 11.20 ns. The single stage sat beside the capture at the left edge,
and the writer sits by the SDRAM ports at the right edge, so the whole width
of the device and the writer's decision logic were in one clock.

Commit 9469902 puts four stages, ``capture_stage_0`` to ``capture_stage_3``,
in each camera block of the shell, one for each quarter of the distance, and
the writer registers the stream and its sof, eof and pixel flags before any
decision. Commits da334a4, 0502c26 and ded8e17 then changed the writer's tag
step, the pair buffer's frame_end check, the capture's status counters and
the health logic. Every unit that these commits touched was timed again.

2 Method
========

Each unit was synthesized alone with ``synth_ecp5 -nowidelut``, its
``syn_useioff`` attributes removed (``attrmap -remove syn_useioff``), and
placed and routed with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static --seed N`` for seeds 1 and 2. A pre-pack
script set each clock a third above its own with ``ctx.addClock``: 119 MHz
for the pixel clock, 99 MHz for the camera clock, 166 MHz for the system clock
and 92.6 MHz for the fit clock. The pair buffer used ``--placer heap``,
because the static placer does not finish its dual-clock block RAM. The
"before" runs used the RTL of 7c99c46 and the "after" runs that of ded8e17,
with Yosys 0.69 and nextpnr 0.11.1 on a loaded machine.

3 Results
=========

The achieved frequencies are listed below in MHz, seed 1 then seed 2. Every
run meets its target.

==============  =======  ======  ==============  ==============
Unit            Clock    Target  Before          After
==============  =======  ======  ==============  ==============
Frame writer    pix      119     159.9, 161.6    146.4, 138.7
Camera capture  cam      99      163.6, 145.2    133.3, 140.8
Camera capture  pix      119     179.5, 158.5    154.8, 162.1
Camera capture  sys      166     250.9, 221.6    238.4, 256.8
Camera health   sys      166     212.0, 217.5    204.7, 207.8
Pair buffer     pix      119     188.6, 219.1    178.6, 185.2
Pair buffer     fit      92.6    233.3, 201.0    203.5, 224.1
==============  =======  ======  ==============  ==============

The resources of seed 1 are listed below. LUT4 is nextpnr's TRELLIS_COMB
count, which includes carry and distributed-RAM cells.

==============  ===========  ===========  ======
Unit            LUT4         FF           EBR
                before/after before/after
==============  ===========  ===========  ======
Frame writer    335 / 345    191 / 212    1
Camera capture  725 / 803    843 / 948    0
Camera health   485 / 484    237 / 240    0
Pair buffer     598 / 609    782 / 788    5
==============  ===========  ===========  ======

The writer loses margin out of context, because its inputs were ports with no
delay before and its tag step adds a compare, but it keeps 16 percent over
119 MHz. The capture grows by a 16-bit gray counter and mirror for the ignored
lines and a toggle mirror for the overflow cause.

4 What Failed or Went Unchecked
===============================

An out-of-context run places every unit compactly, so these runs cannot show
the path across the device that the stages were added for. That needs the
full-size place and route of both variants, which was not run here. The stage
count follows from a device width of about 126 columns and a budget of one
stage for 30 to 40 columns at 89 MHz on grade 7, and no floorplan constraint
places the stages yet.
