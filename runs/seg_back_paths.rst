.. ---------------------------------------------------------------------------
.. seg_back_paths.rst   pixel-clock paths of the segmenter back end in B
.. ---------------------------------------------------------------------------

==========================================
Pixel-Clock Paths of the Segmenter Back End
==========================================

1 Cause
=======

Every routed run of variant B missed the pixel clock of 89.29 MHz (11.20 ns).
The runs are those that led to commit f646d56: seed 3 of 2b86c45 placed
without the shell lock, and seeds 1 to 4 placed with the 16,095-cell lock of
d191627. The placer spreads each channel's segmenter back end over most of
the die, and nextpnr's worst pixel-clock path of four runs lay between the
sub-units of the back end or between the back end and its neighbours. The
paths are listed below.

======  ========  =======  ========  ===============================================================
Run     Delay     Logic    Routing   Path
======  ========  =======  ========  ===============================================================
B s1    11.69 ns  1.92 ns  9.77 ns   labeller register, two LUTs, 4.80 ns across the die, four
                                     LUTs of the list's payload word, 2.11 ns to a last LUT before
                                     the list slice of the channel
B s2    12.71 ns  2.85 ns  9.86 ns   dilation output bit, 5.83 ns to the run coder, run close and
                                     push, 1.88 ns to the carry chain of the run queue's ready
                                     compare, into the ready register
B s3    12.85 ns  1.92 ns  10.93 ns  dilation radius register of the job, 5.80 ns to the dilation,
                                     seven LUTs of the mask and frame-end compares into the top-row
                                     enable
B s4    12.42 ns  0.82 ns  11.60 ns  pixel-domain reset register of the shell, 11.60 ns to the
                                     reset stage of the second detection list port
======  ========  =======  ========  ===============================================================

The causes in the back end were the following.

* The list's payload word was chosen by a 12-way multiplexer that read the
  labeller's overflow flag and the job registers, and it left the unit
  unregistered, so the choice ran from the labeller to the channel's slice
  in one clock.
* The run coder took the dilation's output register straight into its run
  decision, and the push entered the ready compare of the same clock. The
  ready then went back to the dilation, where it entered every stage
  enable. The carry chain of the seed-2 path is named after the dilation,
  but its source line is the ready compare of the run coder.
* Both filters compared their positions with the radius of the job,
  including an add of the frame height, a register that lies beside the
  job logic, and the compare fed the enables of the position registers.

2 Fix
=====

Each crossing of section 1 now runs from a register through at most three
LUTs into a register, and every job setting that a sub-unit reads has a
copy beside it. The settings are loaded when a job is taken, between
frames, and every copy follows a clock later, before the first pixel of the
frame can step, so a new value still takes effect at the start of the
frame, as the interface document states for core registers. An RTL check in
each filter fails a simulation whose settings change while a pixel steps.

* The median and the dilation keep copies of the radius, its derived values
  and the vote count, and find the radius corners on 3-bit copies of the
  position. The last column, last row, output last column and the corner are
  held in registers beside the counters, the corner worked out for a step
  and a hold side by side. The window masks are thermometer codes that
  shift by one place a row or a pixel, so each mask bit is an AND of
  register bits. An output skid takes the next unit's ready, and the
  pipeline stalls on the skid's own register.
* The run coder registers each pixel before the run decision. Its ready is
  registered from the queue level alone, and pops reach the level a clock
  late, so the ready falls three entries earlier than before.
* The list registers each box from the labeller on entry, takes the frame's
  flags at the send, keeps local copies of the radius and the size floor,
  and checks the size in the shrink stage. The payload word is chosen in
  two registered steps, three header words to a group and then the groups
  with the box halves, and leaves through an output skid. A header word
  takes two clocks. The list is cleared a clock after the job is taken.
* Synthesis had merged the list's radius copy into the dilation's, so both
  copies carry the keep attribute.

Every output bit is unchanged, and the back end still takes a pixel a
clock. A frame's payload leaves 10 to 13 clocks later than before, as the
fixed cases of the back-end testbench show below. The randomly generated
cases draw different frames in the two builds, so they are not compared.

==============================  =========================  =========================
Case, variant S and T           Before (clocks)            After (clocks)
==============================  =========================  =========================
``empty_mask``                  47,691 and 73,971          47,701 and 73,984
``not_segmented_k0``            19 and 14                  26 and 27
==============================  =========================  =========================

3 Out-of-Context Timing
=======================

The back end ``mtd_seg_back`` was synthesized with ``synth_ecp5 -nowidelut``
at the parameters of each variant (``chparam`` of WIDTH, HEIGHT, LABELS and
CHANNEL 0), and placed and routed with ``nextpnr-ecp5 --85k --package
CABGA554 --speed 7 --out-of-context --placer static --freq 119 --seed <s>
--detailed-timing-report --timing-allow-fail --sdf <file>`` on seeds 1 and
2. The "before" runs used the RTL of f646d56 and the "after" runs that of
f1deebb. The achieved frequencies are listed below, with nextpnr's
TRELLIS_COMB and TRELLIS_FF counts of seed 1.

=========  =======  ============  ===================  ===================  =============  =============
Unit       Clock    Target (MHz)  Before, s1, s2       After, s1, s2        Logic cells    Flip-flops
=========  =======  ============  ===================  ===================  =============  =============
Back, B    pix      119           128.60, 121.89       134.07, 128.06       3,690 / 3,443  1,622 / 1,977
Back, A    pix      119           126.44, 128.97       126.71, 125.57       3,683 / 3,448  1,622 / 1,977
=========  =======  ============  ===================  ===================  =============  =============

Out of context the back end is placed in one small area, so the long routes
of the full device do not appear, and the worst path of every run lies in
the labeller or in the median's vote sum, whose logic did not change. The
crossings are measured instead from the delay files, by the worst path
between registers of each pair of source files, every clock pin taken as one
ideal clock (the wrapper around ``tools/endpoint_paths.py`` that does this
was written for the runs and is not committed). The figures of variant B are
listed below as delay, LUT levels and carry cells.

==============================  ====================  ====================  ====================  ====================
Start to end                    Before s1             Before s2             After s1              After s2
==============================  ====================  ====================  ====================  ====================
job registers to filters        7.46 ns, 8 LUT        6.88 ns, 8 LUT        5.14 ns, 3 LUT + 4    4.30 ns, 2 LUT + 3
dilation to run coder           1.83 ns, 1 LUT        6.72 ns, 2 LUT + 13   1.78 ns, 1 LUT        1.28 ns, 0 LUT
run coder to filters (ready)    5.68 ns, 5 LUT        5.29 ns, 5 LUT        2.71 ns, 2 LUT        2.55 ns, 2 LUT
labeller to list                5.54 ns, 0 LUT + 13   5.65 ns, 0 LUT + 15   2.31 ns, 1 LUT        2.31 ns, 1 LUT
job registers to list           5.74 ns, 3 LUT + 11   6.18 ns, 3 LUT + 10   3.58 ns, 3 LUT        3.41 ns, 3 LUT
job registers to list store     6.28 ns, 3 LUT + 11   6.60 ns, 3 LUT + 10   4.13 ns, 4 LUT        4.39 ns, 4 LUT
list to its outputs             4.72 ns, 3 LUT        5.10 ns, 3 LUT        4.81 ns, 3 LUT        5.20 ns, 4 LUT
labeller to run read-ahead      6.11 ns, 7 LUT        7.09 ns, 7 LUT        6.58 ns, 7 LUT        6.45 ns, 7 LUT
==============================  ====================  ====================  ====================  ====================

Within the list, the payload word fell from 7 LUT levels (7.65 ns on seed 1
at commit 64750a1) to 4, and the list's state enables keep the 5 levels
that they had before. Within the filters, the radius no longer reaches an
enable, and the position enables take at most 4 LUT levels on seed 1 of
f1deebb. The corner flag's own input and the count of the input skid take 5
levels (4.55 and 5.05 ns). The deepest filter paths left are the dilation's
row-distance compare, 7 LUT levels (6.19 ns), and the median's vote sum, 8
or 9 carry cells (7.44 ns), neither of which changed.

4 Tests
=======

The tests below ran on the RTL of ebb4318, whose simulated logic is that of
f1deebb, which adds only the keep attributes. The back-end testbench, the
segmenter testbench and the lint ran again on f1deebb.

======================================  ======================================
Test                                    Result
======================================  ======================================
``make lint``                           clean, both variants
``tb-seg-back``, S, T, small table S    586, 586 and 23 passed, 0 failed
``tb-segmenter``, S and T               43 and 43 passed, 0 failed
``tb-core-pipeline``, S and T           165 and 165 passed, 0 failed, at 64750a1
                                        (it holds no segmenter unit)
``tb-top`` (``-j2``), S and T           19 and 9 scenarios passed, 0 failed
======================================  ======================================

Each new RTL check was seen to fail once on a planted copy of the RTL,
run with ``tb-seg-back`` on variant S: a last-column flag one column early
(477 check lines), a corner flag without the radius-1 case (8,307 lines),
a box half that does not follow the state (7,892 lines) and a radius copy
that follows only while the output runs (320 lines).

5 Reset of the Pixel Domain
===========================

The seed-4 path runs from the shell's pixel-domain reset register to one of
the reset stages that each unit takes from it, 11.60 ns of routing on one
net that reaches every stage of both channels and the shell. It was not
changed, because a change of the reset tree needs its own review. A remedy
is a second level of reset stages, one for each channel core and for each
side of the shell, each asserted by the domain reset at once and released a
clock later, so that no release net crosses the die. The release of every
unit would then come one clock later, which the reset tests of the
top-level testbench would check, and the crossing table would gain the new
stages.

6 What Failed or Went Unchecked
===============================

No full-device run was made, so these changes are not yet seen on the paths
of section 1. The labeller's pop decision still reaches the run read-ahead
through 7 LUT levels in the same clock (6.45 to 7.09 ns out of context), a
crossing of sub-units that was not in the failing paths and was not changed.
The labeller's scan and the median's vote sum keep their depth. The
segmenter front end, the channel slices and the list ports were not timed
alone. The back-end testbench was not run with ``FULL=1`` at the A and B
frame sizes, and the netlist run was not made.

The four-state run (``make -f tb/tb.mk tb-fourstate``) fails in elaboration
under Icarus Verilog 13.0, with 24 errors a variant, all in the frame-writer
connections of ``mtd_shell.v``, which use arrays declared further down in
the same generate block. That file is unchanged since f646d56, and the
failure was not fixed here, so the four-state check of these changes is
missing.
