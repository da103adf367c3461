.. ---------------------------------------------------------------------------
.. quality_third.rst   slow movers in CI, frame stamps, two examined weaknesses
.. ---------------------------------------------------------------------------

==========================================
Quality Runs, Third Record
==========================================

1 Slow Mover in the CI Set
==========================

The CI sequences had no mover at 1 pixel a frame, so the CI quality stage
could not see the slow movers of the requirements. Commit 116eaa7 adds a
12-pixel mover at 1 pixel a frame to each, uniform and moving in x in
``ci_a_pan``, textured and moving in y in ``ci_b_pan``. Both are found on
every scored frame, so the CI bars still pass and no miss is listed. The
stage was run as ``tools/run_quality.sh -s ci -c -d``, and its lines for the
new movers are these::

    variant A   1.0    12 uniform       5     0     0  1.000
    variant B   1.0    12 textured      5     0     0  1.000

The CI figures and the stage time before and after are listed below. The
cold time is that of a clean export of the commit, with the generator, the
model and the frames built, and the warm time is that of a second call. Both
were taken at a load average near 20 on the 15 cores, so the difference is
within the spread between calls.

=============================  =============  =============
Figure                         7c99c46        116eaa7
=============================  =============  =============
Movers in ci_a_pan, ci_b_pan   3, 3           4, 4
Mover frames scored, A and B   15, 15         20, 20
Detection rate, A and B        1.000, 1.000   1.000, 1.000
False-alarm rate, A and B      0.000, 0.000   0.000, 0.000
Worst motion error (px), A, B  0.004, 0.157   0.004, 0.220
Stage time, cold               14.0 s         15.0 s
Stage time, warm               3.7 to 5.6 s   3.8 to 5.1 s
=============================  =============  =============

The worst motion error of ``ci_b_pan`` rose because the textured mover adds
one pair at 1 pixel a frame, which lies inside the inlier threshold of
1 pixel and enters the refit. The ground of both sequences is unchanged
(169 and 168 pixels of frame 0 differ, which are the new movers).

2 Content Stamps for Generated Frames
=====================================

Frames were made again when the sequence file or the generator was newer
than them, so a checkout or a touched file remade them, and a content change
under an older date did not. Commit c24f1de adds ``tools/gen/make_frames.sh``,
which keeps the SHA-256 of the sequence file and of the generator binary in
``stamp.sha256`` beside the frames and calls the generator only when either
differs. The stamp is written last, so a generator run that fails leaves no
stamp. ``tools/run_quality.sh`` and the frames rule of the top-level
testbench both call it, and the rule runs on every call of make because make
judges dates alone.

The script was checked once on each path. The lines below come from the
frames rule of the top-level testbench on ``top_ground`` and ``pan16_x``.

.. code-block:: text

   first call                      make_frames: top_ground generated
                                   make_frames: pan16_x generated
   second call                     (nothing)
   touch of the .seq and the       generator rebuilt, binary unchanged, (nothing)
   generator source
   comment line added to .seq      make_frames: top_ground generated
   .seq restored                   make_frames: top_ground generated
   generator rebuilt with -O1      make_frames: top_ground generated
                                   make_frames: pan16_x generated

The same order on ``tools/run_quality.sh -s ci`` remade nothing after a touch
of ``ci_a_pan.seq`` and the generator source, and remade only ``ci_b_pan``
after a comment line was added to it. A sequence file with an unknown key, a
missing generator and a missing sequence file each stopped the script with
exit status 1 and a message. The top-level testbench was run with the new
rule as ``make -f tb/tb.mk tb-top TOP_SCENARIOS_S=basic_drift
TOP_SCENARIOS_T=basic_drift`` and passed (137 and 240 checks, none failed).

3 False Alarms of the Zoom Sequence
===================================

3.1 Cause
---------

Every one of the 22 false alarms of ``a05_zoom`` lies beside mover 4, a
uniform 24-pixel mover of contrast 40 that moves 5 pixels a frame over the
ground while the camera zooms in by 0.5 percent a frame. They are on frames
12 to 26 and 29 to 35, always on the side that the mover has left, and each
is as tall as the mover. They are the ghost of the mover, not a warp error.
The worst motion error of the sequence is 0.109 pixel, and the leading box
matches the mover on every frame. Inside the ghost the frame differs from
both warped references by the mover's contrast of 40, well above the
threshold of 18, and the 3 x 3 median keeps a strip of that width whole.

For a uniform mover of size s that moves d = vk pixels between frame i and
frame i - k, the change test of the specification (section 6.2) marks a
leading strip of width min(d, s) inside the mover and, when d < s, a ghost
of width min(d, s - d) behind it, where the ground was covered in both
references. The gap between them is max(d, s - d). At k = 3 and v = 5, d
is 15 and the ghost 9 pixels wide, 15 pixels from the strip.
The dilation of 11 closes gaps up to 10, so the ghost stays a blob of its
own, and the box minimum of 10 drops it. The zoom magnifies the mover and
its displacement by 1.005 a frame, so both s and d grow and the ghost
reaches 10 pixels at frame 12 and 12 pixels at frame 33. The same mover in
``a09_low_texture_wide``, without zoom, gives a ghost of exactly 9 pixels on
every frame and no false alarm.

The boxes of the two sequences, from a model run with ``seg_box_min`` 1 so
that dropped boxes are seen, are listed below. Widths are in pixels.

=====  ===============  ============  ==========  ===============  ============  ==========
Frame  a05 mover width  a05 leading   a05 ghost   a09 mover width  a09 leading   a09 ghost
=====  ===============  ============  ==========  ===============  ============  ==========
10     26               16            9           24               15            9
11     27               16            8           24               15            9
12     26               16            10          24               15            9
16     27               17            10          24               15            9
20     28               17            10          24               15            9
24     28               18            11          24               15            9
30     29               18            11          24               15            9
33     29               19            12
35     30               18            12
=====  ===============  ============  ==========  ===============  ============  ==========

In general a uniform mover leaves a false alarm at k = 3 when both d and
s - d reach the box minimum, which holds from 22 pixels at 4 pixels a frame
and from 25 pixels at 5 pixels a frame, less about one pixel of partial
coverage. Near this edge the set holds only the 24-pixel movers at 5 pixels
a frame of ``a05_zoom``, ``a09_low_texture_wide``, ``b05_zoom`` and
``b09_low_texture_wide``, and the zoom-out of ``b05_zoom`` shrinks its
mover. A textured mover also changes inside the overlap, so its
ghost is expected to join its box. This was not checked.

3.2 Fix
-------

No fix was found inside the chain. In the ghost the frame shows ground and
both references show the mover, and in the leading strip the frame shows
the mover and both references ground, so the three values are alike in both
and no pixel test tells them apart. A reference at 3k would show the ground
of the ghost whenever 2d >= s, but a third warped read adds 77.8 MB/s to
the 342.2 MB/s of variant A (specification, section 12.2), which is above
the 350 MB/s that the SDRAM gives at 70 percent efficiency.

A larger box minimum was run over the eleven sequences per variant of
7c99c46 as ``tools/run_quality.sh -s all -j 3 -d -r REGFILE``, with the
defaults changed only in ``seg_box_min``. Its figures are listed
below. It trades the ghosts for misses of the 12-pixel movers, which the
zoom-out of ``b05_zoom`` shrinks below 12 pixels, and the B detection bar is
missed at 12. The default stays at 10.

===================  ==============  ==============  ==============
Figure               box min 10      box min 11      box min 12
===================  ==============  ==============  ==============
A TP / FN / FP       2296 / 41 / 22  2280 / 57 / 14  2187 / 150 / 3
A detection, f.a.    0.982, 0.009    0.976, 0.006    0.936, 0.001
a05 FN / FP          9 / 22          12 / 14         13 / 3
B TP / FN / FP       2215 / 33 / 4   2172 / 76 / 0   2007 / 241 / 0
B detection, f.a.    0.985, 0.002    0.966, 0.000    0.893, 0.000
b05 detection        0.975           0.808           0.399
===================  ==============  ==============  ==============

4 Sub-Pixel Error of the SAD Parabola
=====================================

4.1 Cause
---------

The model test ``matcher_subpixel_shift`` shifts a smooth texture by
(2.25, -1.5), (-3.5, 0.75) and (0.125, 4.625) pixels and bounds every pair's
error by 2/16 pixel. The committed matcher gives worst errors of 13, 10 and
11/16. Two causes were separated by computing the 9 x 9 SADs directly over
the test's frames (variant B, 720 tiles) for shifts whose fraction is set in
one axis at a time.

* Cross-axis error. Each axis is refined on the line of scores through the
  integer best, which lies off the true minimum by the fraction of the other
  axis. The texture of the test is bilinear between lattice points 4 pixels
  apart, so a 9 x 9 template holds two or three lattice cells and its
  gradients share few orientations. Where the x and y gradients are
  correlated, the minimum along the line moves with the other axis's
  fraction. This error grows with that fraction and gives the worst cases.
* Parabola bias. Near its minimum the SAD of a textured block is closer to
  a cone than to a paraboloid, and a parabola through three samples of a
  cone pulls the vertex towards the whole pixel. This is the pixel-locking
  of parabolic SAD refinement. The mean error at a fraction of 0.25 is
  -1.7/16.

The x errors of the parabola at an x fraction of 0.25 are listed below
against the fraction of the other axis.

==============  =============  ==========  =========
y fraction      Worst (1/16)   Mean        RMS
==============  =============  ==========  =========
0               3              -1.68       1.77
0.125           4              -1.57       1.78
0.25            7              -1.41       1.96
0.375           11             -1.42       2.51
0.5             14             -2.24       3.22
==============  =============  ==========  =========

The ground of the quality set shows the same bias. Every pair of the eleven
sequences per variant of 7c99c46 that lies more than 30 pixels from a mover
was compared with the offset that the true motion gives at its template
centre. In A, 77 percent of the 255,270 offsets are whole pixels, because
most pans of the set are whole pixels a frame. There the parabola is within
2/16 on 95.7 percent, with an RMS error of 1.16/16. On the fractional
offsets it is within 2/16 on only 74.2 percent, with an RMS error of
1.91/16, and its mean error is -0.72, -1.26, -1.22 and -0.49/16 at fractions
of 0.125, 0.25, 0.375 and 0.5, with the opposite sign for negative
fractions. B gives the same figures within 0.1/16. The motion figures of the
set were therefore optimistic. Commit eed93e9 adds ``a12_pan_fraction``
(pan 15.63, -3.81) and ``b12_pan_fraction`` (pan -11.69, 5.44), whose mean
motion errors are 0.096 and 0.138 pixel against 0.018 and 0.024 over the
eleven earlier sequences. The full set before and after is listed below,
from ``tools/run_quality.sh -s all -j 3 -d`` with the model of 7c99c46.

==========================  ==============  ==============  ==============  ==============
Figure                      A, 11 seq.      A, 12 seq.      B, 11 seq.      B, 12 seq.
==========================  ==============  ==============  ==============  ==============
Frames scored               283             308             275             300
TP / FN / FP                2296 / 41 / 22  2496 / 41 / 22  2215 / 33 / 4   2414 / 34 / 4
Detection rate              0.982           0.984           0.985           0.986
False-alarm rate            0.009           0.009           0.002           0.002
Motion within 0.5 px        1.000           1.000           1.000           1.000
Worst motion error (px)     0.109           0.132           0.160           0.166
==========================  ==============  ==============  ==============  ==============

4.2 Fix
-------

Two other interpolants of the same scores were tried in copies of the model
that changed only the refinement of ``matcher.c``. The equiangular line fit
replaces the curvature before + after - 2 best by max(before, after) - best
and is exact on a cone. The two-dimensional quadratic fits a + bx + cy +
dx^2 + exy + fy^2 to the 3 x 3 scores around the best and solves the 2 x 2
system, in the integer form of section 4.3. The figures are listed below.
The test errors are those of ``make model-test`` on each copy. The motion
errors are taken over every valid fit from frame 7 on of the twelve
sequences per variant (314 frames in A, 306 in B) with the model defaults,
and the offset errors over the pairs of the eleven earlier sequences as in
section 4.1.

==================================  =============  =============  =============
Figure                              Parabola       Equiangular    Quadratic 2D
==================================  =============  =============  =============
Test worst error (1/16)             13, 10, 11     13, 9, 10      6, 5, 6
A whole offsets within 2/16         0.957          0.874          0.952
A fractional offsets within 2/16    0.742          0.834          0.924
A motion mean / p95 (px)            0.0239/0.0924  0.0225/0.0658  0.0192/0.0564
A motion worst (px)                 0.132          0.101          0.147
B motion mean / p95 (px)            0.0328/0.1360  0.0328/0.0917  0.0231/0.0582
B motion worst (px)                 0.166          0.158          0.117
a12, b12 motion mean (px)           0.096, 0.138   0.029, 0.068   0.062, 0.043
a09 motion worst (px)               0.053          0.101          0.147
A and B detection                   0.984, 0.986   0.984, 0.987   0.984, 0.986
==================================  =============  =============  =============

None of the three reaches the bound of 2/16 on the test's texture. The
quadratic removes about half of the cross-axis error, and the rest comes
from a 9 x 9 template on a texture of so few cells. The equiangular fit
removes the bias but raises the RMS error on whole-pixel offsets by half
(1.16 to 1.71/16), because its denominator there is about half that of the
parabola. The quadratic keeps the parabola's figures on whole pixels, lowers
the fractional error to nearly the whole-pixel level and gives the lowest
mean and 95th percentile in both variants. Its one loss is frame 21 of ``a09_low_texture_wide`` (0.053 to
0.147 pixel). There the template of tile (10, 6) lies on a uniform mover at
1 pixel a frame, so its pair is 1 pixel off the ground motion, which is the
inlier threshold of 16/16. The parabola's best hypothesis leaves it out
(314 of 315 inliers), and the quadratic's admits it, so the refit tilts by
6/65536 and reaches 0.147 pixel at a corner. A fallback to the parabola
where the 2 x 2 system is nearly singular, or where a quotient reaches the
clamp, left that frame unchanged. With ``fit_inlier_threshold`` at 12, run
as a register file, the quadratic gives a worst error of 0.099 pixel in A
and 0.117 in B, with means of 0.0187 and 0.0225 pixel, while the parabola
with the same threshold keeps its figures (0.132 and 0.166). The tighter
offsets of the quadratic are what allow the tighter threshold.

The motion bar holds with every interpolant, at 0.5 pixel against a worst of
0.17. The quadratic changes the arithmetic of the matcher, which the RTL
must follow bit for bit, and its change is larger than one session allows.
The parabola is therefore kept, the model and the RTL are unchanged, and the
test stays a listed miss. The quadratic is the proposed fix.

4.3 Proposed Change
-------------------

With s(i, j) the score at offset (i, j) from the best, i and j from -1 to 1,
the model copy computes the sums below in integers.

.. code-block:: text

   Gx  = sum over j of  s(1, j) - s(-1, j)
   Gy  = sum over i of  s(i, 1) - s(i, -1)
   Dxx = sum over j of  s(1, j) + s(-1, j) - 2 s(0, j)
   Dyy = sum over i of  s(i, 1) + s(i, -1) - 2 s(i, 0)
   Dxy = s(1, 1) - s(-1, 1) - s(1, -1) + s(-1, -1)
   Den = 16 Dxx Dyy - 9 Dxy^2
   qx  = round(-16 (8 Dyy Gx - 6 Dxy Gy) / Den)
   qy  = round(-16 (8 Dxx Gy - 6 Dxy Gx) / Den)

A quotient is rounded half away from zero and clamped to -8 to 8, and both
are 0 when Den <= 0. The pair offset is then 16 times the whole offset plus
qx or qy, in place of the parabola's result. Every valid pair has all nine
scores, because its best lies at least one candidate inside the search
window. In the RTL the best tracker must keep the four diagonal scores as it
keeps the four edge scores today, two from the score line above the best and
two from the row below. A score reaches 20,655, so the numerators need 42
bits with their sign and Den 38 bits. The quotients are clamped to 8, so
each needs only five restoring steps, as the parabola's needs four today.
The refine unit takes a tile in about 24 clocks now, and the tiles of one
row reach it 43 clocks apart in A and 35 in B. The six products of about 18
by 17 bits therefore need multiplier cells, which the requirements' unit
table does not book for the matcher, or a queue of one tile row in front
of the unit. The unit testbench of the matcher and the direct parabola of
the model's matcher tests must change with it.

5 Slow-Mover Misses
===================

The CI case shows no slow-mover miss, so no default was examined for a
change and none was changed. The full set still misses 17 frames of the
24-pixel uniform mover at 1 pixel a frame in each variant. Its strips are 3
pixels wide and 21 pixels apart at k = 3, which the dilation cannot join and
the box minimum drops. The 12-pixel movers at 1 pixel a frame are found on
230 of 237 uniform and 70 of 79 textured frames in A, and 224 of 229 and 79
of 79 in B, over the eleven earlier sequences. Their misses were not
examined further.

6 Runs
======

The full set was run as ``tools/run_quality.sh -s all -j 3 -d`` on 7c99c46
and again on c24f1de, whose frames had been remade under the new stamps. Both
runs printed the same lines, with the totals below. The set of eed93e9 gives
the totals of section 4.1. The full set takes about 2 minutes with frame
generation and 65 to 80 seconds without, at 3 jobs.

.. code-block:: text

   total A    368    283  2296    41    22  0.982  0.009  1.000       0    0.109
   total B    360    275  2215    33     4  0.985  0.002  1.000       0    0.160

``make model-test`` passed on the committed model with 61 cases and
``matcher_subpixel_shift`` as its one known miss.

7 Failed and Unchecked
======================

* The 22 false alarms of ``a05_zoom`` remain. Any uniform mover for which
  both d and s - d reach the box minimum leaves one, and the set holds no
  mover larger than 24 pixels at 4 to 8 pixels a frame that would show how
  often.
* ``matcher_subpixel_shift`` still fails and stays a listed miss. The
  proposed quadratic would still miss its bound, with worst errors of 6/16.
* The equiangular and quadratic fits and the box minima of 11 and 12 were
  run only on model copies or register files. No RTL was changed or run
  with them, and no fixed-point width of section 4.3 was checked in RTL.
* The offset errors of section 4.1 were measured against the true motion at
  the template centre and include the generator's own interpolation error.
* A mover at 1 pixel a frame can bias the refit, because its pairs lie at
  the inlier threshold of 1 pixel. This was seen in ``ci_b_pan`` and in
  frame 21 of ``a09_low_texture_wide`` under the quadratic. The reset value
  of ``fit_inlier_threshold`` was not changed.
* The figures come from one seed per sequence. The stage times were taken
  on a shared, loaded machine.
