.. ---------------------------------------------------------------------------
.. specification.rst   nuoro-mtd moving-target detector specification
.. ---------------------------------------------------------------------------

==========================================
nuoro-mtd Moving-Target Detector
==========================================

1 Design
========

The detector finds moving objects in the video of a drone gimbal camera. It
is one Verilog design built in two variants for the LFE5U-85F in the CABGA554
package, speed grade 7. Variant A processes one 1920 x 1080 channel at 30
frames a second and searches plus or minus 16 pixels. Variant B processes two
independent 1280 x 720 channels at 30 frames a second and searches plus or
minus 12 pixels. A widened variant B searches plus or minus 13 pixels and is
specified here so that its sizes are known, but it is not yet built.

Each channel is a frame pipeline. While frame *i* arrives, the block matcher
compares it with 9 x 9 templates cut from frame *i-1* and writes point pairs.
At the end of frame *i* the RANSAC fitter estimates the affine motion between
the two frames. The segmenter then reads frame *i* and two earlier reference
frames from SDRAM, warps both references onto frame *i* with the composed
motion, marks pixels that differ from both, filters the mask with a median and
a dilation, and labels the blobs. The detection list leaves on Ethernet as one
UDP datagram carrying the frame's affine parameters and up to 64 boxes.

A shell holds every I/O cell, the PLL, the SDRAM controller, the Ethernet port,
the video output and the health logic. The shell is one module with the same
parameters in both variants and is kept as its own hierarchy level through
synthesis. Its pins are the same in both images, and its placement is locked
from a reference run (section 1.2).

The bit-exact C model implements the arithmetic of sections 5 to 7 exactly.
Every pair, parameter set and detection list of the RTL must equal the model's
for the same input frames and register settings.

1.1 Variants
------------

The build parameters of each variant are listed below. The variant is chosen
at build time by the Verilog define ``MTD_VARIANT_A`` or ``MTD_VARIANT_B``.

========================  ===========  ===========  ===============
Parameter                 A            B            B widened
========================  ===========  ===========  ===============
Channels                  1            2            2
Frame width W             1920         1280         1280
Frame height H            1080         720          720
Search range R            16           12           13
Scoring lanes K           8            3            3
Hypotheses H              1,024        1,024        1,024
========================  ===========  ===========  ===============

1.2 Departures from the plan
----------------------------

The plan of the detector was reviewed twice. This specification follows it
except where listed below, and the review table in the design review document
records each finding.

* The dilation window reaches 11 pixels, and not 7, because the quality runs
  on the model showed that slow 12-pixel movers need it (verification
  document, section 1).
* The segmenter differences frame *i* against two references, at distances
  *k* and *2k*, and marks a pixel only where it differs from both. A single
  reference marks both the new and the vacated position of a mover that has
  moved more than its own size, and no threshold or window can tell them apart.
* The reference distance is limited by the number of consecutive valid fits
  that end at frame *i*. An invalid or missing fit therefore breaks the chain,
  and the distance grows back as valid fits accumulate.
* A frame with an invalid fit is not segmented. Its datagram is sent with no
  boxes and the fit-invalid flag, because segmentation with a stale motion
  gives false boxes over textured ground.
* Short lines, long lines and short frames are detected in the camera domain,
  which ends the frame as bad at once and starts the next frame normally. The
  loss flag returned from the system clock aborts a capture only when the loss
  was detected during the frame now being captured, so a whole frame that
  follows a short one is kept.
* Each segmenter has one SDRAM read port that carries its three streams, so
  the arbiter serves three ports in variant A and five in variant B.
* The delay bound of a gray-coded pointer limits the skew between its bits to
  less than one source clock period, in addition to the latency bound of one
  destination period.
* The shell's placement is locked from a routed reference of variant B, and
  both variants are placed with the same lock. The lock holds the I/O cells,
  the I/O registers, the PLL, the global buffers and the block RAMs.
  Synthesis maps the shell module a little differently in each image, so
  many shell LUTs have names that Yosys derives from a chain of other cells
  and no counterpart in the other image. A register held without those LUTs
  pulls its logic apart, so the shell's registers and LUTs are held only to
  the shell regions, and their sites can differ between the images. The
  shell check compares both images and fails when a held cell differs or an
  unheld cell leaves its region (floorplan document, sections 4 and 6).

2 Pixel Stream
==============

2.1 Camera Input
----------------

Each camera port carries 10-bit monochrome pixels on the rising edge of its
pixel clock. VSYNC is a high pulse that starts a frame. HSYNC is high while
the pixels of a line are valid. The pixel is reduced to 8 bits by keeping
bits 9 to 2.

The capture counts lines and pixels against the programmed width and height.
The frame ends as *good* at the last pixel of line *height - 1* when every
line held exactly *width* pixels. The frame ends as *bad* at once in the
following cases, and the capture then waits for the next VSYNC.

* A line holds fewer or more than *width* pixels.
* VSYNC arrives before *height* lines have been received.
* An abort from the health logic arrives whose frame number is the current
  frame's (section 9).

A line that starts after the last line of a good frame and before the next
VSYNC is ignored and counted in ``lines_ignored``. A line that starts in the
clock of the VSYNC edge belongs to the new frame and is not counted in
``lines_ignored``. Lines
after a bad frame are not counted. The count is kept in the camera domain and
mirrored into the system clock in gray code, like the frame counts.

2.2 Pixel-Domain Stream
-----------------------

The camera FIFO delivers the frame to the pixel clock as a stream of 12-bit
words, one a clock at most. The fields are listed below.

==========  ======  ==================================================
Field       Bits    Meaning
==========  ======  ==================================================
pixel       7:0     8-bit pixel
sof         8       first pixel of a frame
eol         9       last pixel of a line
eof         10      last word of a frame, carries the frame status
good        11      with eof, the frame is whole
==========  ======  ==================================================

A frame that ends bad is closed by one word with eof set and good clear,
which carries no pixel. A frame that ends bad before its first pixel is sent
as one word with sof and eof set and good clear, so that every loss reaches
the core and restarts its chain. Every unit processes a frame as it arrives and acts on
the status at eof. Each channel counts the frames that start on the pixel side
in a 16-bit frame tag, which the frame writer steps at every sof, so a bad
frame also uses a tag. The step is one, except where tag + 1 would name the
slot of the newest good frame (section 7.1). The step is then two, and the
skipped tag is used by no frame.

The camera capture sits by its pins at the left edge and the frame writer by
the SDRAM ports at the right edge, so the stream crosses the device through
four register stages, ``capture_stage_0`` to ``capture_stage_3`` of the shell,
one for each quarter of the distance. The frame writer registers the words
and their sof, eof and pixel flags once more before any decision. The spacing
of the words is kept, and a word leaves the frame writer seven pixel clocks
after it leaves the capture. The writer's SDRAM words and burst requests pass
two slice stages each on their way to the write port (``word_stage_0`` and
``word_stage_1``, ``burst_stage_0`` and ``burst_stage_1`` of the shell). The
ready flags of the slices are registers, so no path runs from the port back
into the writer's packing logic.

3 Clocks and Resets
===================

3.1 Clocks
----------

The clocks are listed below. The system PLL runs its VCO at 625 MHz from the
25 MHz board oscillator, which feeds the PLL alone and clocks no register.

==============  ============  =============================  ================================================
Clock           Frequency     Source                         Logic
==============  ============  =============================  ================================================
cam0_clk        74.25 MHz     cam0_pclk pin                  camera 0 capture, FIFO write side
cam1_clk        74.25 MHz     cam1_pclk pin                  camera 1 capture, FIFO write side
pix_clk         89.286 MHz    PLL CLKOS2, 625 / 7            frame writer, matchers, segmenters, slots
fit_clk         69.444 MHz    PLL CLKOS3, 625 / 9            fitters and motion composition
sys_clk         125 MHz       PLL CLKOP, 625 / 5             SDRAM, arbiter, Ethernet transmit, registers
sdram_fwd_clk   125 MHz       PLL CLKOS, 625 / 5, shifted    the sdram_clk pin only
eth_rx_clk      125 MHz       eth_rxc pin                    RGMII receive, FIFO write side
vid_clk         74.25 MHz     clk_vid pin                    video timing, overlay, video output
==============  ============  =============================  ================================================

The two camera clocks are unrelated to each other and to the oscillators.
The pixel clock is 20 percent above the camera clock, so the core takes one
pixel a clock and the camera FIFOs only absorb phase and drift.

3.2 Resets
----------

Each clock domain has its own reset, asserted asynchronously and released
synchronously by a two-stage synchronizer. The reset_n pin and the PLL lock
reset every domain. They are released first in the system clock, so every
raw domain reset starts at a system clock register. The register
``domain_reset`` resets one domain. A system reset that is requested
through ``domain_reset`` is stretched by 80 system clocks beyond the request,
about 81 system clocks (648 ns) in all, because the reset clears the request
itself, and the PLL keeps the system clock running through it. The clock and
reset plan gives the whole reset tree.

The design uses eight global networks, one for each clock of section 3.1.
nextpnr-ecp5 routes a global net that reaches any input other than a
flip-flop or I/O register clock (a block RAM clock, a reset or an enable)
only on global lines 0 to 7, and leaves it unrouted without an error when
those lines are taken. A net that reaches clock pins alone takes the lowest
free line. With more than eight global nets a net with fabric loads can
therefore be left without a clock network, so the design keeps to eight and
no reset runs on a global buffer. The place-and-route report check fails a
run in which a global net was not routed on a global line.

The synchronized reset of a domain reaches its units through reset stages.
A reset stage is one register beside a unit, which asserts with the reset
that feeds it and releases one clock after it. Every unit has its own stage
in each of its domains, so no reset net crosses the device to the logic.

The system and pixel resets, the system sides of the pixel and video
crossings and both sides of the fit crossings have stages all over the
device. Their synchronizers therefore drive a reset branch in each placement
region, one register of the same clock, and every stage of the domain takes
its reset from the branch of its region. Each channel core makes its own
branches. The video, Ethernet receive and camera resets have one to five
stages each and drive their stages directly. Every stage of one domain lies
at the same depth, so the units of a domain leave reset in the same clock.
The depth, counted in registers from the synchronizer to the stages, and
that clock, counted in clocks of the domain after the raw reset ends, are
listed below.

============================================  ==========  ====================
Synchronized reset                            Depth       Units leave reset
============================================  ==========  ====================
System (sys_clk)                              2           fourth clock
System side of the pixel crossings (sys_clk)  2           fourth clock
System side of the video crossings (sys_clk)  2           fourth clock
Pixel (pix_clk)                               2           fourth clock
Pixel side of the fit crossings (pix_clk)     2           fourth clock
Fit (fit_clk)                                 2           fourth clock
Video (vid_clk)                               1           third clock
Ethernet receive (eth_rx_clk)                 1           third clock
Camera (cam0_clk, cam1_clk)                   1           third clock
============================================  ==========  ====================

The crossing resets inside the camera captures, list ports, receiver and
write ports are synchronized once more from the stages of both sides and
release two clocks after those stages.

A reset of one domain leaves every clock running. A pixel reset also resets
the camera captures and the fit domain, because the stored frames that they
refer to are lost, and a system reset resets every domain. A port whose
logic is in reset refuses transfers, and the far side of every crossing sees a
synchronized not-ready flag. Each side of a crossing is held in reset by its
own reset or by the synchronized reset of its peer, and neither side leaves
reset until both are ready. A frame, burst, datagram or register access in
flight across a crossing when either side resets is discarded whole and
counted. A write burst that the SDRAM arbiter has already granted is the one
exception, because it is written whole (section 7.2). A side of a crossing
takes no transfer in the first clock after its reset ends, since its full
and empty flags are released by a register one clock later. What a reset of
each domain does is listed below.

==========  ===================================================================
Domain      Effect of a reset of this domain alone
==========  ===================================================================
cam0/cam1   The capture waits for the next VSYNC. The frame in progress ends
            bad on the pixel side.
pix         Matchers, segmenters and slot state are cleared, and the camera
            captures and the fit domain are reset with it. Every stored
            frame is invalid, so each channel restarts as after a camera loss.
fit         The pair banks are released and the motion history is cleared, so
            each channel's chain restarts. A frame that the matcher had begun
            before the reset is discarded whole and counted, even when the
            next frame starts before it ends (section 8.4).
sys         Every other domain is reset with it. The SDRAM is initialized
            again, every stored frame is invalid, pending register writes are
            lost and the registers return to their reset values.
eth_rx      The received frame in progress is dropped.
vid         Video timing restarts at the top of a frame.
==========  ===================================================================

4 Block Matcher
===============

4.1 Tile Geometry
-----------------

The frame is divided into square tiles of pitch P = 2R + 11. A template is the
9 x 9 block at the centre of a tile of frame *i-1*. In frame *i*, every 9 x 9
window that lies wholly inside the same tile is a candidate, so the search
reaches offsets of R + 1 in each axis. A best match is accepted only at
offsets of at most R, and the outer ring of candidates gives the neighbours
that the sub-pixel refinement of a match at exactly R needs.

The grid has TX = floor(W / P) columns and TY = floor(H / P) rows and is
centred in the frame, with its origin at X0 = floor((W - TX P) / 2) and
Y0 = floor((H - TY P) / 2). Tile (tx, ty) covers columns X0 + tx P to
X0 + tx P + P - 1 and the rows likewise. Its template centre is at tile offset
c = R + 5 in both axes. The geometry is derived below.

=================  ==========  ==========  ===========
Quantity           A           B           B widened
=================  ==========  ==========  ===========
P = 2R + 11        43          35          37
TX x TY            44 x 25     36 x 20     34 x 19
Templates          1,100       720         646
X0, Y0             14, 2       10, 10      11, 8
c = R + 5          21          17          18
Candidates         35 x 35     27 x 27     29 x 29
=================  ==========  ==========  ===========

4.2 Search
----------

A candidate window has its top-left pixel at tile offset (wx, wy), with both
in 0 to 2R + 2. Its offset is d = (wx - R - 1, wy - R - 1), so d covers
-(R + 1) to R + 1. The score is the sum of absolute differences

  SAD(d) = sum over j, k in 0..8 of abs(f_i(x0 + wx + j, y0 + wy + k) - T(j, k))

where (x0, y0) is the tile origin and T is the template. The score has 15 bits
(at most 81 x 255 = 20,655). Candidates are evaluated in raster order of their
bottom-right pixel, which is the order in which the frame streams. The
matcher evaluates one candidate a pixel clock.

4.3 Best Tracker
----------------

Each tile keeps a best score B at offset b, a second score S, and four
neighbour scores sL, sR, sU and sD. All scores start at MAX = 32,767. Two
offsets are *near* when they differ by at most 1 in both axes. For each
candidate of the tile with score s at offset p, in candidate order:

1. If s < B, the candidate becomes the best. If B was not MAX and the old best
   is not near p, S = min(S, B). Then B = s and b = p. sL takes the score of
   the candidate at p - (1, 0) and sU the score of the candidate at
   p - (0, 1), or MAX where that candidate is outside the tile. sR and sD are
   set to MAX.
2. Otherwise, if p is not near b, S = min(S, s). If p = b + (1, 0), sR = s. If
   p = b + (0, 1), sD = s.

A candidate that was counted into S stays there even when a later best is near
it. This makes the uniqueness test slightly stricter than a true second-best
search and keeps the rule exact in one pass. The score above a candidate comes
from the score line, which keeps the scores of the previous candidate row.

4.4 Pair Validity and Sub-Pixel Offset
--------------------------------------

When the last candidate of a tile has been evaluated, the tile gives a pair
only if all of the following hold.

* The template of frame *i-1* is present and its texture is at least
  ``texture_min``.
* 16 B < U S, where U is ``uniqueness`` (a value from 0 to 16).
* abs(b.x) <= R and abs(b.y) <= R.

The texture of a template is the sum of the absolute differences between
horizontally adjacent pixels (72 terms) and vertically adjacent pixels (72
terms) inside the 9 x 9 block, 16 bits wide.

The sub-pixel offset in each axis comes from a parabola through the best and
its two neighbours. For the x axis, with n = sL - sR and e = sL + sR - 2B,

  q = sign(n) floor((16 abs(n) + e) / (2 e)) when e > 0, and q = 0 when e = 0.

Because B is the minimum, abs(n) <= e and q lies in -8 to 8. The y axis uses sU
and sD. The pair offset in units of 1/16 pixel is dx = 16 b.x + q_x and
dy = 16 b.y + q_y.

4.5 Templates
-------------

The template of tile (tx, ty) of frame *i* is the 9 x 9 block whose top-left
pixel is at tile offset (R + 1, R + 1). It is cut while frame *i* streams and
stored with its texture. The template store keeps TY + 1 tile rows, because the
new template of a tile is cut R + 1 lines before the last candidate that uses
the old one. Templates of a frame that ends bad are marked absent, so the next
frame gives no pairs.

4.6 Pair Format
---------------

Pairs are written to the pair buffer in tile raster order (ty, then tx), and
only valid pairs are written. The count N of a frame lies in 0 to TX TY. A pair
is one 32-bit word, laid out as below.

=======  ======  =========================================================
Field    Bits    Meaning
=======  ======  =========================================================
ty       31:26   tile row
tx       25:20   tile column
dx       19:10   x offset, signed, 1/16 pixel
dy       9:0     y offset, signed, 1/16 pixel
=======  ======  =========================================================

The template centre of the tile in frame *i-1* is at
xp = X0 + tx P + R + 5 and yp = Y0 + ty P + R + 5. The pair says that this
point appears in frame *i* at (xp + dx / 16, yp + dy / 16).

5 RANSAC Fitter
===============

5.1 Motion Model
----------------

The fitter estimates G, the affine map from a point of frame *i* to its
position in frame *i-1*, because the warp needs that direction. Coordinates
are centred on the frame, with X = x - W / 2 and Y = y - H / 2 in pixels. The
map is

  G(X, Y) = (X, Y) + M (X, Y) + t

with M a 2 x 2 matrix and t a translation. The formats are listed below.

==========  =======  ===========  ===================  ==============
Quantity    Width    LSB          Range                Signed
==========  =======  ===========  ===================  ==============
m11..m22    18       2^-16        -2 to 2 - 2^-16      yes
t1, t2      20       1/256 px     -2,048 to 2,048 px   yes
x, y        16       1/16 px      centred coordinate   yes
s_x, s_y    10       1/16 px      pair displacement    yes
==========  =======  ===========  ===================  ==============

For a pair, the fitter uses the point of frame *i*, x = 16 (xp - W / 2) + dx
and y = 16 (yp - H / 2) + dy, and its displacement to frame *i-1*,
s_x = -dx and s_y = -dy. All shifts below are arithmetic and round toward minus
infinity. A division written trunc() rounds toward zero.

5.2 Sampler
-----------

The sampler is a 32-bit xorshift generator. It is seeded for frame *i* of
channel ch as

  z = seed XOR (tag_i << 16) XOR (ch << 8), and z = 0x9E3779B9 when that is 0,

where seed is the register ``fit_seed`` and tag_i the 16-bit frame tag of
frame *i*. One step is z ^= z << 13, z ^= z >> 17, z ^= z << 5, all modulo
2^32. Eight steps are discarded after seeding. Each later step gives one
index, (z N) >> 32, in 0 to N - 1. Hypothesis h uses the three indices of
steps 3h, 3h + 1 and 3h + 2.

5.3 Hypothesis Solve
--------------------

For indices i1, i2 and i3 with points (x_k, y_k) and displacements
(sx_k, sy_k):

* a2 = x2 - x1, b2 = y2 - y1, a3 = x3 - x1, b3 = y3 - y1
* D = a2 b3 - a3 b2
* p2 = sx2 - sx1, p3 = sx3 - sx1, q2 = sy2 - sy1, q3 = sy3 - sy1
* n11 = p2 b3 - p3 b2, n12 = a2 p3 - a3 p2, n21 = q2 b3 - q3 b2,
  n22 = a2 q3 - a3 q2
* m_rc = trunc(n_rc 2^16 / D)
* t1 = 16 sx1 - ((m11 x1 + m12 y1) >> 12), t2 = 16 sy1 - ((m21 x1 + m22 y1) >> 12)

The hypothesis is rejected when two indices are equal, when
abs(D) < 2^16 ``fit_area_min``, when any abs(n_rc 2^16) >= 2^17 abs(D), or when a
translation lies outside its 20-bit range. A rejected hypothesis counts
against the budget and never becomes the best.

5.4 Scoring
-----------

A hypothesis (M, t) is scored against every pair of the frame. For a pair,

* e_x = ((m11 x + m12 y + (t1 << 12)) >> 16) - s_x, likewise e_y
* r = min(abs(e_x), 255)^2 + min(abs(e_y), 255)^2
* the cost is min(r, T^2), and the pair is an inlier when r < T^2

where T is ``fit_inlier_threshold`` in 1/16 pixel. The score is the sum of the
costs. The best hypothesis is the one with the lowest score, and a tie goes to
the lower hypothesis index. The budget H is rounded up to a multiple of K, and
the K lanes score hypotheses pK to pK + K - 1 in pass p, one pass over the
pairs.

5.5 Refit
---------

One more pass over the pairs selects the inliers of the best hypothesis and
accumulates, over the n inliers, the sums of xs, ys, xs^2, xs ys, ys^2, s_x,
s_y, xs s_x, ys s_x, xs s_y and ys s_y, where xs = x >> 4 and ys = y >> 4 are
whole pixels. With the n-scaled moments

  Cab = n Sab - Sa Sb

the least-squares solution is

* Det = Cxx Cyy - Cxy^2
* m11 = trunc((Cxu Cyy - Cyu Cxy) 2^12 / Det),
  m12 = trunc((Cyu Cxx - Cxu Cxy) 2^12 / Det), where u stands for s_x
* m21 and m22 likewise with s_y
* t1 = trunc((16 Su - ((m11 Sx + m12 Sy) >> 8)) / n), likewise t2

The refit replaces the best hypothesis unless Det <= 0 or a result lies
outside its range, in which case the best hypothesis is reported.

5.6 Fit Validity
----------------

The fit is valid when N >= ``fit_pairs_min``, at least one hypothesis was not
rejected, and the best hypothesis has at least ``fit_inliers_min`` inliers.
A frame whose pairs were not formed, because frame *i-1* or frame *i* was bad,
has no fit and counts as invalid.

5.7 Composition
---------------

Let c_i be the number of consecutive valid fits that end with the fit of frame
*i*. The effective distance is k_e = min(k, floor(c_i / 2)), where k is
``seg_distance``. A frame with k_e = 0 is not segmented. Otherwise the
segmenter uses G1 = G(i to i - k_e) and G2 = G(i to i - 2 k_e), built by

  C_1 = G_i and C_(n+1) = G_(i-n) applied after C_n.

For the outer map (Ma, ta) and the inner map (Mc, tc) the composed map is

* M = Mc + Ma + ((Ma Mc) >> 16), each entry of the product summed before the
  shift
* t = tc + ta + ((Ma tc) >> 16)

and each entry saturates to its range. A frame is segmented only when every
entry of M in both G1 and G2 has a magnitude of at most 4,096, which is 1/16
and corresponds to a composed rotation of about 3.6 degrees or a zoom of about
6 percent. Otherwise the frame is reported with the out-of-envelope flag and
no boxes. The bound keeps the source rows that one 64-pixel strip of an output
row needs within the strip cache of section 6.1. The fitter keeps the last eight fits
of its channel and clears them at a reset of its domain or after a camera
loss.

6 Segmenter
===========

6.1 Warp
--------

For each pixel (x, y) of frame *i*, with X = x - W / 2 and Y = y - H / 2, the
source position in a reference under a map (M, t) is, in 1/256 pixel,

* U = 256 X + ((m11 X + m12 Y) >> 8) + t1
* V = 256 Y + ((m21 X + m22 Y) >> 8) + t2

The source pixel is u0 = (U >> 8) + W / 2 with fraction fu = (U >> 4) & 15,
and v0, fv likewise. The source is inside when 0 <= u0 <= W - 2 and
0 <= v0 <= H - 2. The bilinear value from the four source pixels a = p(u0, v0),
b = p(u0 + 1, v0), c = p(u0, v0 + 1) and d = p(u0 + 1, v0 + 1) is

  w = ((a (16 - fu) + b fu) (16 - fv) + (c (16 - fu) + d fu) fv + 128) >> 8.

6.2 Change Mask
---------------

A pixel is changed when both sources are inside and both
abs(f_i(x, y) - w1) > ``seg_threshold`` and abs(f_i(x, y) - w2) > ``seg_threshold``.
The second reference removes the place that a mover has left, because that
ground matches the older reference.

6.3 Median and Dilation
-----------------------

The median passes a pixel when at least ``median_votes`` of the
``median_window`` x ``median_window`` pixels centred on it are changed. The
dilation sets a pixel when any of the ``dilate_window`` x ``dilate_window``
median outputs centred on it is set. The median window is 3, 5 or 7 and the
dilation window 3, 5, 7, 9 or 11. Positions outside the frame count as
unchanged. The dilation reaches to 11 because a 12-pixel mover at 1 to 2
pixels a frame leaves a leading strip and a trailing strip a few pixels
apart, and only a wide dilation joins them into one blob, which the box
shrink then brings back to the mover's size.

6.4 Blob Labelling
------------------

Blobs are the 8-connected components of the dilated mask, found in one raster
pass over runs. A run is a maximal horizontal interval of set pixels. A run
[a, b] of row y touches a run [c, d] of row y - 1 when c <= b + 1 and
d >= a - 1. The label table holds L entries, each with a parent and a box,
where L is 512 in variant A and 384 in variant B. For each row y:

1. The runs of the row are taken in increasing x. A run that touches no
   labelled run of row y - 1 takes the lowest free label, with the box of the
   run. When no label is free, the run stays unlabelled, the frame's
   table-overflow flag is set and the run is ignored from then on.
2. A run that touches labelled runs takes the root of the first one it
   touches. Each further touched run whose root differs is merged, the root
   with the higher index becoming a child of the lower, whose box grows to
   the union. The run's box is then added to the root.
3. At the end of the row, every run of the row is given its root. Then the
   table is scanned in increasing label index. A root whose box ends above
   row y is closed and emitted, and its label is freed. A label that is not a
   root is freed.

After the last row, every remaining root is emitted in increasing label index.
The root of a label is found by following parents until a label is its own
parent.

6.5 Detection List
------------------

An emitted box (x0, y0, x1, y1) is shrunk by the dilation radius
r = (dilate_window - 1) / 2 on every side. Where the shrunk box would be
empty in an axis, both ends take the floor of the mean of the unshrunk ends.
Box corners are inclusive, so the width of a box is x1 - x0 + 1 and its
height y1 - y0 + 1. A box whose width or height is below ``seg_box_min`` is
dropped. The list
keeps the first 64 boxes in emission order. Further boxes are counted in the
total and set the truncated flag.

7 Frame Memory
==============

7.1 Slots
---------

The SDRAM holds 8M 32-bit words. Each channel owns 16 frame slots, and frame
tag *i* is written to slot i mod 16. A frame is stored row by row as 8-bit
pixels, four to a word, with pixel 4j in bits 7 to 0. The layout is listed
below.

==================  ==========================  ==========================
Quantity            A                           B
==================  ==========================  ==========================
Words a row         480                         320
Slot size           2^19 words (2 MB)           2^18 words (1 MB)
Word address        slot << 19 | y 480 + x / 4  ch << 22 | slot << 18 |
                                                y 320 + x / 4
Used                32 MB                       32 MB
==================  ==========================  ==========================

The segmenter of frame *i* reads slots i, i - k_e and i - 2 k_e, and video out
reads the slot of the frame that section 11.3 chooses. With k at most 4, the oldest frame in
use is i - 8 and the camera writes i + 1, so 16 slots leave 6 frames of margin
for video out.

Video out shows the newest good frame while the channel is lost, and a run
of bad frames can last longer than 16 tags. The frame writer therefore never
writes the slot of the newest good frame. When the tag of a new frame would be
g + 16 n with n >= 1, where g is the tag of the newest good frame since the
last pixel-domain reset, the frame takes tag g + 16 n + 1 and its slot. This
happens only after 15 bad frames in a row, so no reference chain spans the
skipped tag, and the frame that follows the run is stored and can resume the
channel. The newest good frame is the last frame that left the writer with
eof and good set. It is known from the clock after its eof, before any later
sof can reach the writer.

7.2 Port Protocol
-----------------

Every transfer is a burst of 16 words at a 16-word-aligned address, so a burst
never crosses a frame row or an SDRAM row. A port presents a request with a
19-bit burst address (word address bits 22 to 4) and a direction. A write
request is accepted only when its 16 data words are already in the port's
write FIFO. Read data returns in request order on each port. A port issues a
read request only when its read FIFO has room for 16 more words beyond those
already requested, so read data is never refused. The word address maps to
the SDRAM as column = bits 8 to 0, bank = bits 10 to 9 and row = bits 22 to
11, so consecutive 2 KB blocks fall in different banks.

The arbiter serves camera writes first, then video reads, then the segmenter
ports in round robin. It opens the bank of the next burst while the current
burst transfers.

A reset of the pixel domain resets both sides of each write port. A write
burst that the arbiter granted before the reset is still written to the SDRAM
whole, with its own 16 words. Every other burst of which
the port took at least one word, whether or not its request was taken, is
discarded, and none of its words reaches the SDRAM. The bursts that reach the
SDRAM are therefore whole and in the order of their requests. Once the granted
words have been pulled, the port clears both of its FIFOs and adds the number
of discarded bursts to its count, a 16-bit counter per channel that wraps at
2^16 and is read as ``bursts_discarded``. After each pixel reset the count
therefore rises by the number of bursts with a word taken before the reset,
less those of them that reached the SDRAM. Bursts that the frame writer
still holds in its own buffer or in its output stages have not reached the
port and are not counted.
The port takes no word and no request from the start of the reset until the
clear is over.

A reset of the system domain initializes the SDRAM again, so a burst in
flight can be cut and no burst granted before the reset reaches the SDRAM.
The reset clears the count, and the bursts that it drops are not counted.

8 Units and Internal Interfaces
===============================

8.1 Hierarchy
-------------

The top level ``mtd_top`` holds the shell ``mtd_shell`` and one core
``mtd_channel`` for each channel. The shell is built with two camera
captures and two frame writers in both variants, so its parameters do not
change. No shell module takes a parameter that differs between the variants.
The slot layout, the frame size and the register reset values that depend on
the variant enter the shell as input ports that the top level ties to
constants, and the shell is kept as its own hierarchy level, so its logic is
the same in both images. Its mapped netlist still differs a little, because
synthesis maps the module in the context of the whole design: at the RTL of
commit 2e6f401 the shell module has 8,173 LUT4 in variant A and 8,165 in
variant B, with the same flip-flops, carries and RAMs. In variant A the second camera is pinned and
captured, but its stream drives no core. The units are listed below.

=======================  =========  ===========  ====================================================
Module                   Part of    Clock        Function
=======================  =========  ===========  ====================================================
mtd_clocks               shell      all          PLL, per-domain reset synchronizers
mtd_cam_capture          shell, 2   cam, pix     I/O registers, geometry check, camera FIFO, stream
mtd_frame_writer         shell, 2   pix          stream to SDRAM write bursts, frame tag
mtd_health               shell      sys          camera loss, line and frame timeouts, statistics
mtd_sdram_ctrl           shell      sys          SDRAM commands, refresh, bank look-ahead
mtd_sdram_arbiter        shell      sys          priority and round-robin port arbitration
mtd_sdram_read_port      shell      user, sys    read request and data crossing
mtd_sdram_write_port     shell      user, sys    write data and request crossing
mtd_eth_tx, mtd_eth_rx   shell      sys, eth_rx  RGMII MAC, IPv4, UDP, ARP
mtd_regbus               shell      sys, all     register file, configuration crossings
mtd_i2c_master           shell, 3   sys          sensor and video transmitter I2C
mtd_mdio_master          shell      sys          PHY management, clause 22
mtd_video                shell      vid, sys     1080p30 timing, frame read, overlay
mtd_matcher              core       pix          template store, SAD, best tracker, pairs
mtd_pair_buffer          core       pix, fit     two pair banks and their handover
mtd_fitter               core       fit          sampler, solver, K scoring lanes, refit
mtd_motion               core       fit, pix     fit history, composition, motion record
mtd_segmenter            core       pix          warp, strip cache, mask, filters, labels, list
=======================  =========  ===========  ====================================================

8.2 Records
-----------

Records that cross between units have fixed layouts, which are defined once
in the include file ``mtd_defs.vh``. The records are listed below.

====================  ======  ==================================================================
Record                Bits    Contents
====================  ======  ==================================================================
Stream word           12      pixel, sof, eol, eof, good (section 2.2)
Configuration         160     every core register of the channel and a generation count
Bank descriptor       220     frame tag, good mark, pair count, timestamp, configuration
Affine map            112     m11, m12, m21, m22, t1, t2 (section 5.1)
Fit result            183     valid, N, inliers, best index, best score, motion G_i
Motion record         618     tag, timestamp, configuration, fit result, k_e, G1, G2
====================  ======  ==================================================================

The configuration record is snapshotted by the matcher at the start of every
frame and travels with the frame through the bank descriptor and the motion
record. Every unit therefore uses the register values that were in force at
the frame's start, which is the rule that the model follows.

8.3 Core Ports
--------------

The core ports of one channel are listed below. All pixel-side signals are in
the pixel clock domain.

====================  =====  ====  ==============================================================
Port                  Dir    Bits  Description
====================  =====  ====  ==============================================================
stream_valid          in     1     a stream word is present, at most one a clock, never held
stream_data           in     12    stream word
stream_tag            in     16    frame tag, stable from sof to eof
time_us               in     32    microsecond time, gray-synchronized from the system clock
configuration         in     160   configuration, changes only between frames or by handshake
read_request_valid    out    1     SDRAM burst read request
read_request_ready    in     1     the port accepts the request
read_request_address  out    19    burst address, word address bits 22 to 4
read_data_valid       in     1     one word of returned read data
read_data             in     32    read data, in request order, never refused
list_valid            out    1     detection payload word
list_ready            in     1     the shell accepts the word
list_data             out    32    payload word (interface document, detection datagram)
list_last             out    1     last word of a payload
====================  =====  ====  ==============================================================

Every core port passes two register stages inside the channel, because the
shell and the cores are placed apart on the device. The stream, the time,
the configuration and the read data are delayed by two pixel clocks together,
so their relations are kept. The read requests and the list words pass two
register slices, which keep one transfer a clock with a registered ready.

8.4 Pair Bank Handover
----------------------

The matcher writes the valid pairs of a frame into the free bank and, at eof,
hands the bank to the fit clock with its descriptor through a held-data
handshake. The fitter reads the bank with a one-clock read latency and
releases it with a pulse when its fit is complete. The fitter must release a
bank within one frame period, so a bank is always free at eof. A testbench
assertion checks this, and the pair buffer counts any frame that finds no free
bank.

The matcher's frame_end follows the eof word of its frame by 50 pixel clocks.
A reset of the fit domain resets the pixel side of the pair buffer but not
the matcher, so a frame that the matcher had begun before the reset still
ends after it, and the next frame can start within those 50 clocks. The pair
buffer takes pairs and a frame_end only for frames whose sof it has seen since
its reset. It keeps the tag of the first such frame, and until it has taken
one frame_end, a frame_end whose tag is older than that tag belongs to a frame
in flight at the reset. Such a frame_end hands over no bank, discards the
pairs collected since the last frame_end and is counted in
``frames_unfitted``. The tags are compared in their low four bits, which is
exact because at most two frames can be in flight.

8.5 Motion Record
-----------------

For every bank the fitter produces a fit result. The fitter reads the
frame's fields from the descriptor that the pair buffer holds for the bank,
and it passes that descriptor on with the fit result. Both are valid only in
the clock of the result pulse, which accompanies the bank's release, and the
motion unit stores them in that clock. The fitter's results are at least 256
fit clocks apart. The motion unit holds the frame in progress and one waiting
result, and a result that arrives while another waits replaces it.

The motion unit keeps the last eight valid fits, computes c_i and k_e,
composes G1 and G2 and returns a motion record to the pixel clock for every
good frame. A bad frame clears the history and returns no record. The
segmenter processes records in arrival order. For a record with k_e = 0 it
emits the datagram payload at once, with no boxes.

9 Camera Health and Loss
========================

9.1 Detection
-------------

Camera health is judged in the system clock from counters that cross from
the camera domain in gray code. A channel enters the lost state on any of the
causes listed below, and leaves it at the end of its next good frame.

=====  ===============  ====================================================================
Bit    Cause            Condition
=====  ===============  ====================================================================
0      clock stopped    no camera clock edge for ``clock_timeout`` microseconds
1      line time-out    inside a frame, no line start for ``line_timeout`` system clocks
2      frame time-out   no start of frame for ``frame_timeout`` microseconds
3      short line       a line ended with fewer than ``cam_width`` pixels
4      long line        a line held more than ``cam_width`` pixels
5      short frame      VSYNC arrived before ``cam_height`` lines
6      aborted          the capture was aborted by causes 0 to 2
7      clock too fast   the camera FIFO overflowed, so the camera delivered pixels faster
                        than the pixel clock takes them
=====  ===============  ====================================================================

Causes 3 to 5 and 7 are found in the camera domain, which ends the frame as
bad at once and captures the next frame normally, so a whole frame that
follows a short one is kept. The pixel side reads the camera FIFO at every
pixel clock, so the FIFO overflows only when the camera clock runs above the
pixel clock for long enough to fill it, which is the case for a clock out of
range on the fast side. Every frame that ends bad in the camera domain
therefore carries a cause.

Causes 0 to 2 are found in the system clock. For these the health logic
sends an abort that carries the camera frame number seen when the loss was
found. The camera domain aborts its capture only when that number is the
frame it is capturing. A clock that stops inside a frame and restarts later
therefore ends that frame as bad, and the capture waits for the next VSYNC,
so two frames are never spliced.

The health logic registers the mirrored counters on arrival, together with
the compare of each pair of counter bits with its registered copy, registers
the compare of each timer with its time-out and registers the causes ahead
of the loss state, so a path across the device passes at most one LUT. A timer
therefore restarts three system clocks after the counter change that
restarts it, and a time-out is flagged four system clocks after its timer
has counted the time-out. A cause from the camera domain is flagged four
system clocks after its counter changes at the health logic, and the loss
count steps one system clock after the lost state is set. These delays add
at most 56 ns to a time-out, which is negligible against the two frame
periods of section 9.2. ``frame_timeout`` and ``clock_timeout`` count ticks
of the microsecond time base from a restart that can fall anywhere inside a
microsecond, so these two time-outs are flagged between one microsecond
before their value and their value, plus those delays.

9.2 Reporting
-------------

A status datagram is sent at every change of a channel's loss state and
every ``status_period``. The defaults detect a stop inside a frame within
four line periods and a stop in vertical blanking within 8.4 ms of the missed
start of frame, so the loss leaves the Ethernet port well within two frame
periods (66.7 ms). The other channel, the Ethernet port and video out keep
running.

9.3 Resume
----------

The lost channel resumes on the next good frame without any register access.
That frame refills the templates. The frame after it has pairs and a valid
fit (c = 1, k_e = 0) and its datagram carries the motion with no boxes. The
third good frame is the first that can be segmented, at k_e = 1, and k_e
grows back to k as valid fits accumulate. What video out shows while the
channel is lost is given in section 11.3.

10 Ethernet and Register Bus
============================

The port runs gigabit RGMII. Transmit data and control leave through ODDRX1F
cells on the system clock, and eth_txc is forwarded edge-aligned through an
ODDRX1F, so the PHY must add its transmit clock delay. Receive data and
control enter through IDDRX1F cells on eth_rx_clk, which the PHY delays to the
centre of the data eye. The timing budget of the port is given in the
interface timing document.

The transmitter sends, in this order of priority, ARP replies, register
replies, status datagrams and detection datagrams. Detection datagrams of the two channels
are taken in turn when both are waiting. A datagram is never interrupted.
Each channel has a detection FIFO of four datagrams in the system clock. When
it is full, a new datagram is dropped whole, counted and flagged.

The transmitter takes every ready of its sources from a register and
samples each payload word into registers before it stores the word in its
payload buffer, so a payload is loaded one word every second system clock.
The datagram is sent once its payload is loaded whole. The units of the port
build their headers and compares from registered copies of the address
registers.

Every register is held in the system clock or mirrored there, so a register
read never waits on another clock domain. A read of a counter whose domain is
in reset or whose clock is stopped returns the last mirrored value. The
configuration of a channel crosses to the pixel clock as one held block, and
the camera geometry crosses to the camera clock as one held block that the
capture takes at its next VSYNC.

10.1 Sensor and PHY Control
---------------------------

Three I2C masters (``mtd_i2c_master``) serve camera 0, camera 1 and the
video transmitter, and one MDIO master (``mtd_mdio_master``) serves the
PHY. All four run in the system clock in the shell, and the master of camera
1 is built and pinned in variant A as well. The register file holds the
command, data and status registers of section 3.4 of the interface
document. A command written to an idle port is stored and starts the master
with a one-clock pulse, and the master returns a one-clock done with its
result. Busy is kept in the register file from the command write to done,
so a command or data write while busy is refused there and a status read in
the next clock already shows busy.

An I2C transaction is a sequence of cells, each a start, a data bit or a
stop. A start or data cell takes 320 clocks and a stop cell 512, and the
stop cell holds the bus free time, so done is given only when the next
start may follow. A byte is nine data cells, eight bits and the
acknowledge, and the master samples SDA in every one of them, so the same
cell carries a written bit, a read bit or an acknowledge. A byte without
acknowledge is followed by a stop at once, and a repeated start is one data
cell with SDA released followed by a start. After every reset the master
clears the bus before it starts a transaction. It sends one cell with both
lines released, then clear cells, each an SCL pulse that ends in a stop,
until SDA is sampled high after the stop (interface document, section 3.4). The lines
are driven low or released in the shell, with OPENDRAIN set on their balls,
and SCL is never read back. The MDIO master shifts a 64-bit frame, preamble included, with
one bit every 64 clocks, and drives MDIO except during the turnaround and
data of a read.

The master of a camera port is reset by the OR of that camera's raw domain
reset and the raw system reset, synchronized into the system clock, and the
video transmitter's master and the MDIO master by the system reset. The
reset clears the drive registers asynchronously, so the lines are released
in the clock in which it asserts. The register file sees a camera port
reset one clock later through a register. It then ends a busy transaction
with bit 2 of the status, and it refuses commands until the clock after the
reset ends. A command taken after that waits in the master until the bus
clear has ended. A pixel or fit reset leaves the masters running.

The masters add the crossings listed below. They carry no data between
clocks, because commands and results stay in the system clock.

=========================  =====================================================
Crossing                   Structure and bound
=========================  =====================================================
Camera reset into sys_clk  reset synchronizer, one per camera port
SDA inputs, MDIO input     input synchronizer of two stages, fed straight from
                           the pin. The arrival from the input buffer to the
                           first stage is bounded by one period of sys_clk,
                           8.00 ns. SDA is sampled 44 clocks after SCL is
                           released, and MDIO read data 196 ns after the
                           latest time at which the PHY may change it, both
                           well beyond the two clocks of the stages and the
                           bound.
=========================  =====================================================

10.2 Receive Counters
---------------------

The receiver counts the frames that it drops in three counters of the
system clock, which the registers ``requests_dropped``, ``rx_frame_errors``
and ``rx_overruns`` show. The end entry of every frame in the receive FIFO
carries a good mark and a lost mark. A frame is counted once, by the first
cause that applies, as listed below.

=======================================================  =====================
Cause                                                    Counter
=======================================================  =====================
An entry of the frame found the receive FIFO full        ``rx_overruns``
The FIFO lost the end entry, so the next frame's first   ``rx_overruns``
entry finds the parser inside a frame
A reset of either side of the receive FIFO cut the       ``rx_overruns``
frame, cleared it from the FIFO or the parser before
its verdict, or the frame began during such a reset
A register request arrived while the previous request    ``rx_overruns``
was still performed
Bad FCS, RX_ER during the frame, or fewer than 64 bytes  ``rx_frame_errors``
A register request with a bad magic, type, version,      ``requests_dropped``
count or operation, or a UDP length too short for its
count
=======================================================  =====================

Frames cut by a reset are counted on the receive side by registers that
only the system reset clears, so they follow RX_DV through a reset of the
receive domain. A frame whose RX_DV is seen in any clock of the reset, or
in the two clocks before it while its end entry is not yet written, is
counted once. RX_DV also follows the pins through the reset, so such a
frame is still seen after the reset and discarded whole, and a frame that
starts while the synchronized reset is still held is dropped even when the
raw reset has already ended. Each count crosses to the system clock through
a toggle synchronizer and adds one to ``rx_overruns``.

A frame whose end entry the FIFO had taken when the reset began is counted
on the system side. The receive side counts the end entries that the FIFO
takes, in a 4-bit gray code that crosses to the system clock, and the parser
counts the frames that it closes. The parser closes a frame in the clock in
which the counters and the request executor take its verdict. Both counts
are cleared by the system reset alone. While the system side of the FIFO is
in reset, the end entries counted and not closed are added to
``rx_overruns``, and the closed count is set level with them. No end entry
can be taken while the FIFO is in reset, so every frame is counted once, by
the receive side when its end entry was not written and by the system side
when it was. A request whose verdict was taken is performed and answered,
and the executor holds the operation count of the request in a register of
its own, so the reset cannot change it. A reset of the system domain clears
all three counters.

11 Video Out
============

Video out sends one channel of the detector to a parallel RGB888 video
transmitter in 1080p30 timing, with the boxes of that channel's detection
list drawn over the frame that the list belongs to. Variant A shows channel
0. Variant B shows the channel that the register ``video_channel`` names.
The picture is read from the frame slots in SDRAM (section 7.1), and the
boxes come from the detection payloads as they are handed to the Ethernet
transmitter, so video out needs no register access to run.

11.1 Timing
-----------

The timing is that of CEA-861 1080p30 on the 74.25 MHz video oscillator,
2,200 clocks a line and 1,125 lines a frame, with both syncs active high.
A column counter h runs from 0 to 2,199 and a line counter v from 0 to 1,124,
and the outputs at each clock are set from (h, v) as listed below.

==========  ====================================  ==============================
Output      High when                             Length
==========  ====================================  ==============================
vid_de      h < 1,920 and v < 1,080               1,920 clocks, 1,080 lines
vid_hsync   2,008 <= h < 2,052                    44 clocks, every line
vid_vsync   1,084 <= v < 1,089                    5 whole lines, from h = 0
==========  ====================================  ==============================

The front porch is 88 clocks and the back porch 148 clocks a line, and 4 and
36 lines a frame. Every output leaves an I/O register on the rising edge of
vid_clk, and vid_pclk is vid_clk inverted, so the transmitter samples each
pixel in its middle on the rising edge of vid_pclk. While vid_de is low,
vid_red, vid_green and vid_blue are zero.

The *video start of frame* is the clock at h = 2,199 of line 1,079, which at
the pins comes 280 clocks after vid_de falls at the end of the last active
line. The choice of section 11.3 is made there and holds for the 1,080 active
lines that follow.

A reset of the video domain restarts the counters at h = 0 of line 0, so the
first active line follows within one line period. The active lines before
the first video start of frame after the reset are black, because no choice
has been made for them.

11.2 Picture
------------

A channel's frame of W x H pixels is centred in the 1,920 x 1,080 active
area. Its left column and top line are

  left = (1,920 - W) / 2 and top = (1,080 - H) / 2,

and frame pixel (x, y) is shown at h = left + x and v = top + y. The
placement of each variant follows from its frame size as listed below.

=========  ===============  ======  =====  ==========================
Variant    Frame W x H      left    top    Picture columns x lines
=========  ===============  ======  =====  ==========================
A          1,920 x 1,080    0       0      0 to 1,919 x 0 to 1,079
B          1,280 x 720      320     180    320 to 1,599 x 180 to 899
=========  ===============  ======  =====  ==========================

The value of each active pixel is listed below, where p is the 8-bit pixel
of the frame as stored (camera bits 9 to 2, section 2.1). The outline rule
is given in section 11.5, and the underflow rule in section 11.7.

=====================================================  ===========  ===========  ===========
Active pixel                                           vid_red      vid_green    vid_blue
=====================================================  ===========  ===========  ===========
Inside the picture, not on an outline                  p            p            p
Inside the picture, on an outline                      255          0            0
Outside the picture                                    0            0            0
Every pixel of a video frame that shows no picture     0            0            0
From an underflow to the end of the video frame        0            0            0
=====================================================  ===========  ===========  ===========

11.3 Frame and Boxes Shown
--------------------------

At each video start of frame, video out chooses the picture and the boxes of
the next video frame in one step, so a frame and a box table never change
apart. The shown channel c is 0 in variant A. In variant B it is bit 0 of
``video_channel`` as it stands at that video start of frame. The choice is
made as follows.

1. When control bit 2 (video out on) is clear, the frame shows no picture
   and no boxes.
2. When video out holds a list of channel c (section 11.4) and the list's
   segmented flag (flags bit 1) is set, the picture is the frame of channel c
   whose tag the list carries, and every box of the list is drawn, up to 64.
3. Otherwise, when channel c has a good frame, the picture is its newest good
   frame and no box is drawn. This covers a lost channel, a newest list
   whose fit was invalid or that was not segmented for another reason
   (k_e = 0 or motion outside the warp envelope), and the frames before the
   first list after a change of the shown channel.
4. Otherwise no frame of channel c exists, after start-up or after a reset of
   the pixel or system domain, and the frame shows no picture.

The frame is read from slot (tag mod 16) of channel c. A list belongs to the
frame whose tag it carries, so its boxes are always drawn over that frame and
never over a later one. The detection latency of section 12.1 makes the shown
frame one to two frames older than the newest frame from the camera, and
camera drift against the video oscillator makes a frame occasionally shown
twice or skipped.

11.4 Lists Held by Video Out
----------------------------

Video out holds at most one list, the newest that it has taken. It takes the
lists of one channel at a time. A list is taken when its first payload word
is handed on while ``video_channel`` names its channel (channel 0 in variant
A) and no list of the other channel is being taken. A payload leaves its
FIFO at most one word every second system clock, and is handed on either
when the Ethernet transmitter loads it just before sending its datagram, or
when it is discarded because detection datagrams are off (control bit 0).
The taken list replaces the held one when its last word has been handed on.

A list crosses to the video clock as one header record and one record for
each box corner, through a buffer of 128 records. A record is written for
each payload word handed on from word 11, so at most one record every
second system clock, 62.5 million a second, whether the transmitter takes
the payload or it is discarded. The video clock takes one record a clock,
74.25 million a second, so the buffer never fills while the video clock
runs, and lists handed on back to back, any number of them, are all taken.
A list whose record found the buffer nearly full (124 records) would not be
taken, which needs a video clock below 62.5 MHz.

The held list is forgotten in the cases listed below, and a list whose last
word is handed on while the first or second case applies to its channel is
not held.

* Its channel is lost (section 9.1).
* Its channel has no good frame, after a reset of the pixel or system domain.
* The video domain is reset.

11.5 Box Outline
----------------

A box (x0, y0, x1, y1) of a list has inclusive corners in frame pixels with
x0 <= x1 and y0 <= y1, and it lies inside the frame (section 6.5). Its
outline is one pixel wide and consists of the frame pixels (x, y) for which
either y = y0 or y = y1 with x0 <= x <= x1, or x = x0 or x = x1 with
y0 <= y <= y1. A box of one row or one column is therefore drawn as a line,
and a box of one pixel as that pixel. Outlines of several boxes may overlap
and are drawn as their union. Every outline pixel is shown at
h = left + x and v = top + y with the outline colour of section 11.2.

11.6 When Inputs Take Effect
----------------------------

The inputs of the choice cross from other clock domains, so each reaches a
video start of frame with a short uncertainty. The bounds below are seen at
the pins, and an input that changes inside its window may be taken at that
video start of frame or at the next one. Outside the window the outcome is
fixed. The register row applies to ``video_channel`` and to bit 2 of
``control``.

==========================  ==========================================  ==========================================
Input                       Taken at a video start of frame at t_S      Not taken at t_S when
                            when
==========================  ==========================================  ==========================================
Detection list              the first bit of its datagram leaves the    the first bit of its datagram leaves
                            RGMII pins before t_S - 2 us                after t_S + 2 us
Good frame                  its last pixel enters the camera pins       its last pixel enters after t_S
                            before t_S - 2 us
Loss state of a channel     the change took place before t_S - 2 us     the change took place after t_S
Write of a register         the reply to the write starts leaving the   the request of the write has not fully
                            RGMII pins before t_S - 2 us                arrived at the RGMII pins at t_S
==========================  ==========================================  ==========================================

A list is handed on 0.1 us or less before the first bit of its datagram
leaves, and video out holds it less than 1.5 us later. A list handed on
while detection datagrams are off has no datagram and follows the same
bounds from its hand-on. A status datagram with reason 1 leaves within one
datagram time of each change of loss state (section 9.2).

11.7 Frame Read
---------------

The reader requests the rows of the chosen frame in 16-word bursts from the
video start of frame onwards, as long as its line FIFO of 1,024 words has
room for every word requested. Its SDRAM port has the priority of section
7.2 below the camera writers. At the bandwidth of section 12.2 the line FIFO
never runs empty.

A word that has not arrived when its first pixel is due is an underflow.
That pixel and every later active pixel of the video frame are then black,
outlines included, because every later word would be shown in the wrong
place. The frame is counted once in ``video_underflows`` (interface
document, section 3.2). Words still in flight at the next video start of
frame are dropped on arrival, so the next frame is again exact.

12 Budgets
==========

12.1 Latency
------------

Latency runs from the last pixel of frame *i* at the camera pins to the last
bit of its detection datagram at the RGMII pins. The segmenter rate is set by
the SDRAM. In variant A the camera writes and video reads take 124.4 MB/s of
the 350 MB/s, which leaves 225.6 MB/s for the segmenter. Its frame needs
2.07 MB for frame *i* and 2 x 2.07 MB x o for the references, where o is the
overfetch. The budget is derived below for o = 1.25, the bound that the strip
cache must meet. The fit times are those of section 12.3 at the full pair
count, and each channel of variant B has its own fitter, so no fit waits for
the other channel.

==========================================  ===========  ===========
Step                                        A            B
==========================================  ===========  ===========
Matcher drain and bank handover             0.1 ms       0.1 ms
Fit, H = 1,024, N = TX TY                   2.5 ms       4.0 ms
Segmentation, SDRAM-limited                 32.1 ms      24.2 ms
Filter drain, blob close, list, Ethernet    0.6 ms       0.6 ms
Total                                       35.3 ms      28.9 ms
Fit at the clamp, H = 4,096                 8.9 ms       15.3 ms
Total with the fit at the clamp             41.7 ms      40.2 ms
Limit                                       50 ms        50 ms
==========================================  ===========  ===========

In variant B the two segmenters share 267 MB/s when both run, and each frame
needs 0.92 MB + 2 x 0.92 MB x 1.25. The segmentation of a frame also ends
before the next frame's motion record arrives, because 32.1 ms plus the
next fit is less than the frame period plus that fit, so no backlog builds.

12.2 Memory Traffic
-------------------

The average traffic of variant A over a frame period is listed below at the
overfetch bound.

====================================  ===========
Stream                                MB/s
====================================  ===========
Camera write                          62.2
Video read                            62.2
Frame i read                          62.2
Reference 1 read, overfetch 1.25      77.8
Reference 2 read, overfetch 1.25      77.8
Total                                 342.2
Available at 70 percent efficiency    350.0
====================================  ===========

The second reference raises the traffic above the 280 MB/s of a single
reference. It still fits the 350 MB/s. At an overfetch of 1.1 the total is
323.4 MB/s. Variant B needs 55.3 MB/s of camera writes, 27.6 MB/s of video
reads and 2 x 27.6 MB/s x 3.5 for its segmenters, which is 276 MB/s.

12.3 Fitter Cycles
------------------

A pass scores K hypotheses against all N pairs. Before a pass, the 3K sample
pairs of the following pass are fetched, and the solver turns them into K
hypotheses while the pass scores. A solve takes 99 clocks, because the four
matrix entries are divided in turn by one divider of 18 steps, so a pass
takes max(N, 99 K) + 5 K + 32 clocks. At the full pair count the scoring
covers the solves (N = 1,100 against 792 clocks in variant A, N = 720
against 297 clocks in variant B), and a pass takes 1,172 clocks in A and 767
clocks in B. The refit adds one pass of 16 clocks a pair and its solve, whose
divisions take two clocks a quotient bit.

The fitter unit testbench (``make -f tb/tb.mk tb-fitter FULL=1`` at commit
e030a17) measured 170,435 clocks (2.45 ms at 69.444 MHz) for variant A at
H = 1,024 and 276,158 clocks (3.98 ms) for variant B at H = 1,026 from bank
to result. Each further hypothesis costs 146.5 clocks in A and 255.7 clocks
in B. Below N = 99 K a pass waits for the solver, so a frame with few pairs
takes up to 1.7 ms at H = 1,024 in either variant, which is less than the fit
at the full count.

``fit_hypotheses`` is clamped to 4,096. At the clamp the fit takes 8.9 ms in
A and 15.3 ms in B, which gives the latency totals of section 12.1. The clamp
also keeps the rounded budget below 65,536, which the 16-bit best index could
not tell from its empty code.

The lane count K of variant B is chosen from the latency limit at the clamp.
The budget is rounded up to a multiple of K, each pass at N = 720 takes
752 + 5 K clocks, and the refit and the start add about 13,800 clocks. The
fit time and the latency total of section 12.1 that follow are listed below.

====  ======  ===========  ==========  ==============
K     Passes  Fit clocks   Fit time    Latency total
====  ======  ===========  ==========  ==============
2     2,048   1,574,400    22.7 ms     47.6 ms
3     1,366   1,061,600    15.3 ms     40.2 ms
4     1,024   804,400      11.6 ms     36.5 ms
====  ======  ===========  ==========  ==============

Variant B uses K = 3. With K = 2 only 2.4 ms of the 50 ms limit would remain
for every estimate of the latency table, while K = 3 leaves 9.8 ms and needs
one lane less than K = 4. In every case the fitter releases its bank well
within the frame period of 33.3 ms.

12.4 Resources
--------------

The planning estimate is listed below. The figures of each place and route
are in its run record. The logic cells and multipliers exceed this estimate
in both variants, and the block RAMs stay below it. The requirements
estimated 42,000 and 55,000 LUTs from unit budgets. One SAD unit a channel
serves the whole search, so the matchers are smaller than that estimate, and
the design is neither padded nor cut to reach it.

=============================  ==========  ==========  ==========
Item                           A           B           Device
=============================  ==========  ==========  ==========
LUT4                           32,000      45,000      83,640
EBR                            125         170         208
MULT18X18D                     60          70          156
=============================  ==========  ==========  ==========

13 Verification
===============

The C model implements sections 2, 4, 5 and 6 bit for bit. A seeded
generator writes synthetic aerial sequences with textured planar ground under
known affine motion, movers from 12 pixels across with ground truth, low
texture stretches, sensor noise and pans up to each variant's search limit.
A scorer reports the detection rate, the false-alarm rate and the motion
error. The match rule, the sequence set and the results are given in the
verification document.

Unit testbenches compare each core unit with the model. The top-level
testbench drives the camera pins from generated frames, includes the
behavioural SDRAM and an RGMII receiver that decodes the datagrams, and
compares every pair set, parameter set and detection list with the model
frame for frame.
