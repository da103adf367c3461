.. ---------------------------------------------------------------------------
.. video_timing.rst   out-of-context timing of video out with all boxes
.. ---------------------------------------------------------------------------

==========================================
Video Out Timing, Out of Context
==========================================

1 Runs
======

Video out was changed to draw every box of a list, up to 64, over the frame
that the list belongs to, and to show the channel that ``video_channel``
names. The outlines of the next row are built in a second line buffer while
a row is shown, so no compare against a box runs at the pixel rate. The
unit was timed alone with the selection, the overlay and the frame read, and
without the output cells of ``mtd_video_phy``, which nextpnr does not pack
out of context. The top was the testbench top ``tb_video_top``, whose frame
size is an input port, where the shell ties it to a constant. The commands
were

::

    yosys -p "read_verilog -DSYNTHESIS -Irtl rtl/mtd_cdc.v rtl/mtd_video_select.v \
        rtl/mtd_video.v rtl/mtd_video_overlay.v tb/video/tb_video_top.v; \
        synth_ecp5 -nowidelut -top tb_video_top -json build/ooc/video.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
        --json build/ooc/video.json --pre-pack tb/video/unit_clocks.py \
        --ignore-rel-clk --seed N

with targets of 166 MHz for the system clock and 99 MHz for the video clock,
a third above each. The paths between the two clocks are bounded by the
crossing check and were not timed here.

2 Cause and Fix
===============

The first draft of commit 2c53217, timed through a wrapper that gave the
frame size of either variant, missed both targets on seed 1, at 164.9 MHz on
the system clock and 95.0 MHz on the video clock.

* The video clock path ran from the line FIFO pointers through the level
  subtraction, the addition of the words in flight and the compare into the
  read request and back into the in-flight count. The room for a burst is
  now registered and keeps one burst more free than needed.
* The system clock path ran from the synchronized read pointer of the
  record FIFO through its gray decode and full flag into the record push.
  The FIFO was cut from 512 to 128 records, which still holds two lists
  handed on back to back, and the push now stops at a registered level of
  124 records, so the full flag is not used. With the smaller FIFO alone
  the system clock reached 143.1 and 159.4 MHz on seeds 1 and 2.
* At 2c53217 the change test of the 37-bit channel state fed the handshake
  enable in the same clock, which left seed 2 at 171.6 MHz. It is now
  registered (af12990).

The worst system path is now inside the record FIFO, from its write pointer
to the block RAM address, and the worst video path the registered room
compare.

3 Results
=========

The figures of commit af12990 are listed below. Logic cells are nextpnr's
count, which includes carry cells.

===========  ==================  =================  ===========  ===========  =====
Seed         System clock (MHz)  Video clock (MHz)  Logic cells  Registers    EBR
===========  ==================  =================  ===========  ===========  =====
1            189.79              132.87             1,484        762          6
2            182.45              133.23             1,484        762          6
3            178.32              125.53             1,484        762          6
===========  ==================  =================  ===========  ===========  =====

The unit before this change is compared below with seed 1. The earlier
figure is that of the second pass of the unit timing record, on the video
clock alone.

===================  ====================  ====================
Item                 Before (c625f75)      After (af12990)
===================  ====================  ====================
Boxes drawn          8                     64
Video clock (MHz)    100.3                 132.87
System clock (MHz)   not timed             189.79
Logic cells          1,797                 1,484
EBR                  not recorded          6
===================  ====================  ====================

The requirements estimate 1,400 LUTs and 6 block RAMs for video out. The
synthesized cells are 720 LUT4 and 276 carry cells, and the six block RAMs
are the line FIFO (two), the two outline line buffers, the box table and the
record FIFO.

4 Unchecked
===========

The output cells and the pins were not timed. The unit was not placed in the
full design, whose routed figures come from the full-size runs.
