.. ---------------------------------------------------------------------------
.. quality_defaults.rst   quality runs with the wide dilation defaults
.. ---------------------------------------------------------------------------

==========================================
Quality Runs, Wide Dilation Defaults
==========================================

1 Cause and Fix
===============

The first quality runs (the run record on the first figures) met the
false-alarm and motion bars but missed the detection bar in both variants,
with 0.851 in A and 0.866 in B. Of the misses, 317 in A and 294 in B were
12-pixel movers at 1 pixel a frame. At k = 3 such a mover leaves a 3-pixel
leading strip and a 3-pixel trailing strip about 9 pixels apart. A dilation
of 7 does not join them, and a box minimum that keeps them also keeps the
trailing strips of faster movers as false alarms. No setting inside the
windows that the specification then allowed met both bars.

The dilation window was therefore widened to 9 and 11 in the specification,
the register map and the model. A dilation of 11 joins the two strips into
one blob, and the box shrink by the dilation radius brings the box back to
the mover. A box minimum of 10 then drops the short trailing strips of the
faster movers. The cost in the RTL is four more one-bit line buffers a
channel.

2 Runs
======

Both runs used the model as committed in 74ae77c, whose reset values are now
the chosen defaults (seg_distance 3, seg_threshold 18, median_window 3,
median_votes 5, dilate_window 11, seg_box_min 10, all other registers as in
the register map). They were made with ``tools/run_quality.sh -s A`` and
``tools/run_quality.sh -s B`` and no register file. The totals are listed
below.

=========================  ============  ============  ============  ============
Figure                     A, before     A, after      B, before     B, after
=========================  ============  ============  ============  ============
Detection rate             0.851         0.982         0.866         0.985
False-alarm rate           0.058         0.009         0.066         0.002
Motion within 0.5 px       1.000         1.000         1.000         1.000
Worst motion error (px)    0.109         0.109         0.160         0.160
=========================  ============  ============  ============  ============

The lines of the two runs that carry the bars are these::

    total A    368  283  2296  41  22  0.982  0.009  1.000  0  0.109
    bar A detection rate    0.982 >= 0.9   met
    bar A false-alarm rate  0.009 <= 0.1   met
    total B    360  275  2215  33   4  0.985  0.002  1.000  0  0.160
    bar B detection rate    0.985 >= 0.9   met
    bar B false-alarm rate  0.002 <= 0.1   met

3 What Remains
==============

The diagonal pans a03 and b03 still miss 17 mover frames each (detection
0.875), which are the frames of a 24-pixel uniform mover at 1 pixel a frame.
Its strips are farther apart than a dilation of 11 joins. The zoom sequence
a05 has 22 false alarms (0.102 in that sequence alone), which were not
examined. The RTL does not yet implement dilation windows of 9 and 11, so
these figures hold for the model only until the segmenter back end follows.
No other seed of the sequence set was run.
