.. ---------------------------------------------------------------------------
.. quality_first.rst   first detection-quality runs of the bit-exact model
.. ---------------------------------------------------------------------------

==========================================
Quality Runs, First Figures
==========================================

1 Setup
=======

Every run scored the full sequence set of both variants (11 sequences and 368
frames in A, 11 sequences and 360 frames in B). Runs 0 to 5 used working
copies of the bit-exact model from before its first commit, and every later
run used the model as committed in ac170d9. The runs were made with
``tools/run_quality.sh -s all -d -r REGFILE``, and the scoring rules and bars
are those of the verification document (section 1). The counts by mover
speed, size and kind are those that ``--detail`` prints. Registers that a run
does not list keep the model's reset values, which are texture_min 800,
uniqueness 13, fit_hypotheses 1,024, fit_area_min 40, fit_inlier_threshold 16,
fit_pairs_min 16, fit_inliers_min 12, seg_distance 2, seg_threshold 24,
median_window 3, median_votes 5, dilate_window 3 and seg_box_min 4. The
chosen settings are committed as ``tests/cases/sequences/quality_defaults.reg``.

2 Generator Fixes Found by the First Runs
=========================================

The first CI-set run gave 6 to 23 pairs a frame, of 1,100 tiles in A and 720
in B, and an invalid fit on 12 of the 22 frames that had pairs. The ground
texture then had octave amplitudes falling from 1.0 at 96 pixels to 0.3 at 3
pixels, so the median template texture in A was 453 against the texture_min of
800. Natural images have a 1/f amplitude spectrum, which is equal amplitude
per octave, and the octaves were given equal amplitude. The median texture
rose to 739 and the pair count to about a third of the tiles, which is what a
real ground with smooth patches gives.

The first full run (run 0 below) showed uniform movers missed where their
field was dark. Mover contrast was then taken against the global mean of 110,
while six field edges of 0.5 to 1.0 times the texture moved the local mean by
an estimated 40 grey levels RMS. A mover of contrast -45 in a07, for example,
stood only about 25 grey levels from the ground around it and was missed.
Contrast is now taken against the ground mean over three mover sizes around
the mover (run 1). Sequences a09 and b09 were then given a sensor noise of 3,
so that one sequence combines low texture with noise (run 2).

Runs 3 to 5 showed a 32 pixel mover in a06 invisible on 10 frames, because the
ground there was clipped to black. The field steps were reduced to 0.3 to 0.6
times the texture, and a mover whose value would leave 16 to 239 now takes the
opposite contrast. Run 6 and every later run use this generator. None of these
fixes eased a bar. They make the stated contrast the contrast that is seen.

The runs on the earlier generators are listed below. Their figures are not
comparable with the later table, because the frames differ.

=====  =================================  ======  ======  ======  ======
Run    Change                             A det.  A f.a.  B det.  B f.a.
=====  =================================  ======  ======  ======  ======
0      reset values                       0.749   0.336   0.752   0.344
1      contrast against local ground      0.830   0.349   0.835   0.354
2      noise 3 in a09 and b09             0.830   0.350   0.835   0.354
3      seg_distance 4                     0.883   0.285   0.882   0.283
4      seg_distance 3                     0.864   0.303   0.891   0.280
5      seg_distance 3, dilate_window 7    0.866   0.221   0.893   0.205
=====  =================================  ======  ======  ======  ======

3 Register Choice
=================

The motion bar was met from the first run. Over the final run the worst
corner error is 0.109 pixel in A and 0.160 pixel in B, no fit is invalid, the
fewest pairs in a frame are 83 (a05, where zooming in blurs the texture) and
at least 97.9 percent of the pairs of every frame are inliers. The fitter
registers (texture_min, uniqueness, fit_inlier_threshold, fit_area_min,
fit_pairs_min and fit_inliers_min) therefore limit no figure and keep their
reset values. Note that a flat template under sensor noise of deviation s
has a texture of about 162 s, so texture_min 800 admits noise-only templates
only above s = 4.9.

Every false alarm of the runs on the final generator lay within 20 pixels of a
mover, except one in run k4, 38 pixels from a mover in b03, whose cause was
not examined. Most were the ghost of a uniform mover. For a uniform mover of
size s that moves v pixels a frame over the ground, the reference at distance
k shows it shifted by vk. When vk < s, the frame differs from both references
in a leading strip of width vk inside the mover and in a ghost of width
min(vk, s - vk) behind it, and the gap between them is max(vk, s - vk), which
is never below s / 2. Only vk >= s leaves no ghost.

* seg_distance 3. With the reset value 2, a 12 pixel mover at 1 pixel a frame
  leaves 2 pixel strips, which seg_box_min drops, and 7 of 506 such uniform
  mover frames were found (run 6). Distance 4 found 337 of 426, but the
  composed map over 2k = 8 frames at 0.5 degree a frame exceeds the warp
  envelope of the specification (section 5.7), so a04 and b04 were never
  segmented and lost all 189 movers each. Distance 3 composes 3 degrees and
  stays inside.
* dilate_window 7. At k = 3 a 12 pixel mover at 2 pixels a frame has a gap
  of 6 between strip and ghost, which a 7 x 7 dilation closes. The false
  alarms at 2 pixels a frame fell from 538 to 106 (run k3 to k3_d7).
* seg_box_min 8. This drops the 7 pixel ghost of a 16 pixel mover at 3
  pixels a frame and the 5 pixel ghost of a 20 pixel mover at 5 pixels a
  frame, and keeps the 9 pixel leading strip of a 12 pixel mover at 3 pixels
  a frame. The false-alarm rate fell from 0.216 to 0.061 in A. A value of 9
  also drops the 8 pixel ghosts that rotated movers give (false-alarm rate
  0.040 in A and 0.052 in B), but it costs 4 detections in A and 10 in B,
  and the detection rate is the bar that is missed.
* seg_threshold 18. The ground residual after the warp, sampled 40 pixels
  away from every mover, has a 99.99th percentile of 18 for the smaller of
  the two differences in a10 (sensor noise 4), and of 9 or less at noise 1.5.
  A threshold of 18 leaves no ground false alarm and fills more of each
  mover, which raised the detection rate from 0.825 to 0.851 in A and from
  0.833 to 0.866 in B.
* median_window 3 and median_votes 5 stay. No run showed an isolated ground
  pixel reaching the list, and a larger window erodes the 3 to 9 pixel strips
  on which the slow movers depend.

4 Remaining Miss and a Proposed Change
======================================

The detection-rate bar is missed. Of the 349 misses in A and 301 in B, 317
and 294 are movers at 1 pixel a frame, which make up 14 percent of the mover
frames. At k = 3 a uniform 12 pixel mover at 1 pixel a frame gives a leading
strip and a ghost that are both 3 pixels wide and 9 pixels apart, and no
register setting separates them. The textured movers of the set behave the
same way, because their pattern changes by less than the threshold over a
3 pixel shift. Either both strips are kept, which gives detection rates of
0.997 and 0.996 with false-alarm rates of 0.256 and 0.253 (seg_box_min 3), or
both are dropped, as in the chosen settings. A distance that makes vk >= s
for these movers is ruled out by the envelope.

A dilation of 11 x 11 closes a gap of 10 and merges strip and ghost into one
box over the mover. This was tried with a copy of the model whose window check
accepts 9 and 11, with no other change, and is not the committed model. With
dilate_window 11 and seg_box_min 10 the set gives the figures in section 5,
and every bar is met in both variants. An 11 x 11 dilation needs ten one-bit
line buffers against six for the 7 x 7 window, so the four more lines hold
7,680 bits in A and 5,120 bits in B, which is at most one more EBR a channel.
Note that the current model quietly writes any window above 7 as 7, so the
proposed values have no effect until the specification and the model allow
them.

5 Results
=========

The runs on the final generator are listed below. The motion share was
1.000 in every run of both variants. The chosen settings are those of the
row marked final.

===================  =================================================  ======  ======  ======  ======
Run                  Registers besides the reset values                 A det.  A f.a.  B det.  B f.a.
===================  =================================================  ======  ======  ======  ======
6 (before)           none                                               0.847   0.352   0.838   0.355
k4                   seg_distance 4                                     0.899   0.282   0.891   0.283
k3                   seg_distance 3                                     0.881   0.299   0.894   0.281
k3_d7                as k3, dilate_window 7                             0.883   0.216   0.895   0.206
k3_d7_b8             as k3_d7, seg_box_min 8                            0.825   0.061   0.833   0.077
final                as k3_d7_b8, seg_threshold 18                      0.851   0.058   0.866   0.066
k3_d7_b9_t18         as final, seg_box_min 9                            0.849   0.040   0.862   0.052
k3_d7_b3_t18         as final, seg_box_min 3                            0.997   0.256   0.996   0.253
dilate 11, box 9     as final, dilate_window 11, seg_box_min 9 (copy)   0.987   0.024   0.988   0.025
dilate 11, box 10    as final, dilate_window 11, seg_box_min 10 (copy)  0.982   0.009   0.985   0.002
===================  =================================================  ======  ======  ======  ======

The totals of the final run, as the scorer printed them, follow.

.. code-block:: text

   sequence                     frames scored    TP    FN    FP    det  false  motion invalid worst_px
   total A                         368    283  1988   349   123  0.851  0.058  1.000       0    0.109
   total B                         360    275  1947   301   138  0.866  0.066  1.000       0    0.160
   bar A detection rate    0.851 >= 0.9   MISSED
   bar A false-alarm rate  0.058 <= 0.1   met
   bar A motion share      1.000 >= 0.95  met
   bar B detection rate    0.866 >= 0.9   MISSED
   bar B false-alarm rate  0.066 <= 0.1   met
   bar B motion share      1.000 >= 0.95  met

The counts of the final run for variant A at the slowest speeds follow.

.. code-block:: text

   variant A by mover speed, size and kind, with false alarms within 20 px given to the nearest mover
    speed  size kind         TP    FN    FP    det
      1.0    12 textured     16    63     0  0.203
      1.0    12 uniform       0   237     0  0.000
      1.0    24 uniform       0    17     0  0.000
      2.0    12 textured    230     7     0  0.970
      2.0    12 uniform      58    21     0  0.734
      3.0    16 uniform     202     2    41  0.990

6 Failed and Unchecked
======================

* The detection-rate bar is missed in both variants with the registers that
  the specification allows. The best figures that also meet the false-alarm
  bar are 0.851 in A and 0.866 in B. The cause is the ghost of slow movers
  described in section 4.
* Run k4 failed on the warp envelope and is kept for that reason.
* The dilation of 11 was run only on a model copy. No RTL, and no model
  test, covers it.
* A 24 pixel uniform mover at 1 pixel a frame (a03 and b03, 34 mover frames)
  is missed in every run that meets the false-alarm bar, including the
  dilation of 11, because its gap of 21 pixels is beyond any window.
* The set holds no repeated texture such as crop rows, no parallax, no
  change of lighting, no motion blur and no occlusion, and outliers were at
  most 2.1 percent of the pairs of a frame, so the fitter registers were not
  tested near their limits.
* The figures come from one seed per sequence. Run-to-run variation with
  other seeds was not measured.
* The figures hold for the model of ac170d9. They must be repeated with
  ``tools/run_quality.sh -s all -r tests/cases/sequences/quality_defaults.reg``
  after every change to the matcher, fitter or segmenter.
* A 12 pixel uniform mover at 2 pixels a frame is still missed on 21 of 79
  frames in A. Its gap of 6 pixels between strip and ghost is exactly what the
  7 x 7 dilation closes, so a strip that loses a column to the threshold or
  the median probably leaves the two parts apart. This was not examined
  further.
