.. ---------------------------------------------------------------------------
.. verification.rst   verification of the detector and its quality figures
.. ---------------------------------------------------------------------------

==========================================
nuoro-mtd Verification
==========================================

1 Synthetic Sequences and Scoring
=================================

The detection quality of the detector is measured with the bit-exact model on
synthetic aerial sequences. A generator renders textured planar ground under
a known affine camera motion, draws movers on it and writes the frames, the
true motion and the true mover boxes. The model runs on the frames, and a
scorer compares its trace with the truth. Because the RTL must equal the
model bit for bit, the figures hold for the RTL as well.

1.1 Scene and Camera
--------------------

The ground is a plane whose coordinates are the pixel coordinates of frame 0.
Its brightness at a ground point is the mean brightness plus a detail term,
and the detail term is the sum of three layers.

* Value noise in six octaves with wavelengths of 96, 48, 24, 12, 6 and 3
  pixels. The octaves have equal amplitude, which gives the 1/f amplitude
  spectrum of natural images, and the sum is scaled to the RMS value set by
  ``texture``.
* Field edges. Each of ``fields`` straight lines adds a step of 0.3 to 0.6
  times ``texture``, with the sign chosen at random.
* Roads. Each of ``roads`` straight bands is 5 to 14 pixels wide and 1 to 2
  times ``texture`` brighter, or darker in three cases of ten.

Inside a low-texture rectangle the detail term is multiplied by the given
fraction, with a ramp of 6 pixels at the edge. The ground is rendered once
into a raster of one pixel a ground unit that covers every frame. Every
random choice is drawn from the seed, so a sequence file gives the same
frames on every run on one machine.

The camera motion of frame *i* is given as the map G_i from a point of frame
*i* to its position in frame *i-1*, in the centred coordinates and with the
conventions of the motion model in the specification (section 5.1):

::

   G_i(P) = Q_i P + t_i,  with  Q_i = R(a_i) / (1 + z_i / 100)

where R(a) is the rotation by a_i degrees, z_i the zoom in percent and t_i
the pan in pixels. The pose of frame *i* maps a centred pixel P to the ground
point A_i P + c_i, with A_0 the identity, A_i = A_(i-1) Q_i and
c_i = c_(i-1) + A_(i-1) t_i. The true affine parameters are therefore exact,
M = Q_i - I and t = t_i. A frame is rendered by mapping the centre of every
pixel to the ground and sampling the raster with Catmull-Rom bicubic
interpolation. Bicubic sampling is used because bilinear sampling blurs a
frame at half-pixel poses far more than at whole-pixel poses.

A mover is a square of the given size on the ground that moves at a constant
velocity over the ground. Its coverage of each pixel is found from 4 x 4
samples, and the pixel is blended between ground and mover by that coverage.
A uniform mover has the local ground brightness plus its contrast, where the
local brightness is the mean of the ground over a square of three mover
sizes centred on the mover in that frame. A mover therefore keeps its
contrast as it crosses fields of another brightness. Where the result would
lie outside 16 to 239, the contrast is negated, so that a mover never
vanishes into clipped ground. A textured mover adds a value-noise pattern of
wavelengths 4 and 2 pixels that moves with it, with an amplitude of up to
twice ``mover_texture``. Gaussian sensor noise of deviation ``noise`` is then
added to every pixel, independently in every frame, and the result is rounded
and clamped to 0 to 255. A frame listed as
bad is cut off at half height, with the lower rows set to 0, and is marked
as not good in the frame list, as a camera that stops within a frame.

1.2 Sequence Files
------------------

A sequence file holds one key and its values a line. A ``#`` starts a
comment, and an unknown key, a wrong number of values or a value that does
not parse stops the generator with the file name and line. The keys are
listed below. Ground positions are pixel coordinates of frame 0.

==============  ===================================  =========  ================================================
Key             Values                               Default    Meaning
==============  ===================================  =========  ================================================
variant         A, B or W                            required   frame size 1920 x 1080 (A) or 1280 x 720 (B, W)
channel         0 or 1                               0          channel of the frame list, 0 only in variant A
frames          2 to 1000                            required   number of frames
seed            integer                              required   seed of every random choice
pan             x y                                  0 0        t_i of frame 1, pixels a frame
pan_end         x y                                  pan        t_i of the last frame, ramped linearly
rotate          degrees                              0          a_i of frame 1
rotate_end      degrees                              rotate     a_i of the last frame, ramped linearly
zoom            percent                              0          z_i of frame 1, positive zooms in
zoom_end        percent                              zoom       z_i of the last frame, ramped linearly
brightness      grey level                           110        mean ground brightness
texture         grey levels                          22         RMS of the value-noise layer
fields          0 to 64                              6          number of field edges
roads           0 to 64                              3          number of roads
noise           grey levels                          1          deviation of the sensor noise
lowtex          x0 y0 x1 y1 fraction                 none       low-texture rectangle on the ground, repeatable
mover           size kind contrast x y vx vy         none       mover, repeatable, see below
mover_texture   grey levels                          20         pattern amplitude of textured movers
bad             frame index                          none       frame marked bad, repeatable
==============  ===================================  =========  ================================================

The values of a ``mover`` line are the side in pixels, ``uniform`` or
``textured``, the contrast in grey levels against the local ground, the
centre on the ground at frame 0 and the velocity over the ground in pixels a
frame. Movers are numbered from 0 in file order.

1.3 Generator Output
--------------------

The generator is called as ``gen_sequence -s SEQ_FILE -o OUTDIR`` and writes
the files listed below into OUTDIR.

=================  ==============================================================
File               Content
=================  ==============================================================
frame_NNNN.pgm     frame NNNN as an 8-bit binary PGM of the variant's size
frames.lst         one ``frame <channel> <path> <good>`` line a frame, in the
                   model's list format, with absolute paths
truth.txt          the records listed below
=================  ==============================================================

The truth file holds one record a line, with ``#`` starting a comment. Its
records are listed below. Boxes are inclusive pixel bounds of every pixel
that the mover touches.

==========================================================  =======================================================
Record                                                      Meaning
==========================================================  =======================================================
``sequence <name> <variant> <channel> <frames> <W> <H>``    first record, names the sequence
``object <id> <size> <kind> <contrast> <vx> <vy>``          mover as given in the sequence file
``truth <i> <m11> <m12> <m21> <m22> <t1> <t2>``             true G_i of frame *i*, for every frame from 1, with M
                                                            unscaled and t in pixels
``mover <i> <id> <x0> <y0> <x1> <y1>``                      box of a mover wholly inside frame *i*
``partial <i> <id> <x0> <y0> <x1> <y1>``                    box, clipped to the frame, of a mover partly inside
``bad <i>``                                                 frame *i* is marked bad
==========================================================  =======================================================

1.4 Scoring
-----------

The scorer reads the truth file and the model trace of each sequence. Only
trace records of the truth's channel are used, and their tags are the frame
indices, because the frame list of a sequence holds that sequence alone.

The chain of fits needs 2k valid fits before frame *i* is compared at the
full reference distance k (specification, section 5.7). The first 2k + 1
frames of a sequence are therefore not scored, nor is a bad frame or any of
the 2k + 1 frames that follow it. Every other frame is scored, including a
frame whose fit is invalid or that was not segmented, whose movers are then
missed. The exclusion length 2k + 1 is taken from ``seg_distance`` of the
register file. Without one, it is taken from the largest effective distance
in the traces, which can only score more frames than the register value.

A detection matches a mover when their boxes have an intersection over union
of at least 0.25, or when the centre of the detection lies inside the mover's
box. The counts are taken over the scored frames as listed below.

======  ==================================================================
Count   Definition
======  ==================================================================
TP      mover boxes (``mover`` records) that at least one detection matches
FN      mover boxes that no detection matches
FP      detections that match neither a mover box nor a ``partial`` box
======  ==================================================================

A detection that matches only a ``partial`` box is neither counted nor
penalized, because the mover is cut by the frame edge. Several detections
on one mover count as one TP and no FP. The detection rate is TP / (TP + FN)
and the false-alarm rate FP / (TP + FP).

The motion error of a frame with a valid fit is the largest distance between
the fitted and the true map at the four corner pixels of the frame,

::

   e = max over corners P of  norm( G_fit(P) - G_true(P) )

with the fitted parameters scaled from 2^-16 and 1/256 pixel. Because the
difference of two affine maps is affine, its largest value over the frame
lies at a corner. A frame is within the motion bar when e is at most 0.5
pixel. A scored frame with an invalid fit counts as outside the bar.

The scorer stops with a non-zero exit and a message on any line that it
cannot parse, an unknown record, a box count that differs from its list
record, a frame of the sequence without a ``frame`` record or with a good
flag that differs from the truth, a scored frame without a ``fit`` or
``list`` record, a tag beyond the sequence, an empty file, and a sequence
with no frame left to score. A rate whose denominator
is zero is reported as not available and fails its bar.

1.5 Quality Bars
----------------

The bars below hold for each variant over its whole sequence set and are
never eased.

==================================  ==========
Figure                              Bar
==================================  ==========
Detection rate TP / (TP + FN)       >= 0.90
False-alarm rate FP / (TP + FP)     <= 0.10
Frames with motion error <= 0.5 px  >= 95 %
==================================  ==========

1.6 Sequence Set
----------------

The sequence files are in ``tests/cases/sequences``. Each variant has the
twelve sequences listed below, with a texture of 22 grey levels, a sensor
noise of 1.5 unless listed, and seven to fourteen movers of 12 to 32 pixels
at 1, 2, 3, 4, 5, 12 and 20 pixels a frame with contrasts of 35 to 50. About
one mover frame in seven is at 1 pixel a frame. The pans at the search limit
put the best match of every tile on offset R. The pans of a12 and b12 are
fractions of a pixel, because a whole-pixel pan puts most pair offsets on
whole pixels, where the parabolic refinement has no bias. Movers are kept
clear of the leading edge, because a band there of width 2k times the pan has
no source in the older reference and is never marked.

====================  ====  ===  ======  ================  ===========  ===========  ========================
Sequence              Var.  Ch.  Frames  Pan (px a frame)  Rotation     Zoom         Special
====================  ====  ===  ======  ================  ===========  ===========  ========================
a01_pan_x             A     0    32      16, 0             0            0
a02_pan_y             A     0    32      0, -16            0            0
a03_pan_diagonal      A     0    24      -16, 16           0            0
a04_rotate            A     0    36      3, -2             0.5          0
a05_zoom              A     0    36      -2, 1             0            0.5
a06_rotate_zoom_ramp  A     0    40      4, -3 to -3, 4    -0.5 to 0.3  -0.5 to 0.5  all three ramped
a07_speeds            A     0    40      6, 4              0            0            14 movers of 12 px
a08_low_texture       A     0    32      10, -6            0            0            40 % at 0.08
a09_low_texture_wide  A     0    32      8, 5              0            0            55-70 % at 0.05, noise 3
a10_noise             A     0    32      8, 8              0            0            noise 4, contrast 35-45
a11_bad_frame         A     0    32      12, -5            0            0            frame 16 bad
a12_pan_fraction      A     0    32      15.63, -3.81      0            0
b01_pan_x             B     0    32      -12, 0            0            0
b02_pan_y             B     1    24      0, 12             0            0
b03_pan_diagonal      B     0    24      12, -12           0            0
b04_rotate            B     1    36      -2, 2             -0.5         0
b05_zoom              B     0    36      2, 1              0            -0.5
b06_rotate_zoom_ramp  B     1    40      -3, 3 to 3, -2    0.5 to -0.3  0.5 to -0.5  all three ramped
b07_speeds            B     0    40      -4, 1             0            0            14 movers of 12 px
b08_low_texture       B     1    32      -8, 4             0            0            40 % at 0.08
b09_low_texture_wide  B     0    32      -6, -3            0            0            55-70 % at 0.05, noise 3
b10_noise             B     1    32      -6, 6             0            0            noise 4, contrast 35-45
b11_bad_frame         B     0    32      9, 4              0            0            frame 16 bad
b12_pan_fraction      B     1    32      -11.69, 5.44      0            0
====================  ====  ===  ======  ================  ===========  ===========  ========================

The CI set holds ``ci_a_pan`` (variant A, 12 frames, pan 16, -4) and
``ci_b_pan`` (variant B on channel 1, 12 frames, pan -5, 12 and a rotation of
0.2 degree a frame), with four movers each at 1 to 20 pixels a frame. The
slowest is a 12-pixel mover at 1 pixel a frame, uniform in A and textured in
B, so that the CI set sees the slow movers of the requirements. The set
checks the whole path from generator to score in seconds. Its figures are too
few to judge the bars.

1.7 Running
-----------

The generator is built by ``make -C tools/gen`` into ``build/gen``. The
command ``tools/run_quality.sh`` builds the generator and the model, runs the
scorer's self-test, generates the frames of the chosen set, runs the model on
each sequence and prints the score table of each variant. Its options are
listed below.

==========  ===============================================================
Option      Effect
==========  ===============================================================
-s SET      ``ci``, ``A``, ``B`` or ``all`` (default)
-r REGFILE  register file passed to the model, and source of k
-m MODEL    model binary, ``build/model/mtd_model`` by default
-o OUTDIR   output folder, ``build/gen/quality`` by default
-j JOBS     sequences run at once, 2 by default
-d          list every missed mover, false alarm and motion miss
-c          exit with status 2 when a bar is missed
==========  ===============================================================

Frames are generated again only when the SHA-256 of the sequence file or of
the generator binary differs from the stamp beside the frames, never on a new
date alone. Traces and score tables go to a folder named after the
register file, or ``default`` without one. The segmenter settings chosen from
the quality runs are kept in ``tests/cases/sequences/quality_defaults.reg``,
and the full set with them is run as
``tools/run_quality.sh -r tests/cases/sequences/quality_defaults.reg``.

The scorer can also be run alone as
``tools/score.py --truth T --trace R [--truth T --trace R ...] [--warmup N]``,
where ``--check`` exits with status 2 when a bar is missed. With
``--detail`` it lists every miss and gives, for each variant, the counts by
mover speed, size and kind, with each false alarm within 20 pixels of a mover
counted against that mover and every other one against the ground.
``tools/score.py --self-test`` checks the scorer on constructed traces,
among them a planted 0.6 pixel translation error, a scale error seen only at
the corners, boxes at an IoU of 0.33 and 0.2, and each malformed input
listed in section 1.4. ``tools/score.py --check-truth OUTDIR`` warps each
frame of a generated sequence onto the next by its true motion and by the
same motion moved 2 pixels in x or y. It fails when, at textured points away
from movers, the median residual under the true motion is above half the
smallest median under the moved ones. This checks the generator's motion
convention independently of the model.

2 Testbenches
=============

2.1 Unit Testbenches
--------------------

Each unit testbench is a Verilator C++ testbench, written from the
specification apart from the unit's RTL, that compares the unit with the
bit-exact model or with a computation of its own. Each prints one closing
line ``N passed, N failed``, and each has a planted fault that it must catch
(``make -f tb/tb.mk tb-<unit>-fault``). CI runs them on the small geometries
S (one channel, 320 x 180, R = 16) and T (two channels, 256 x 144, R = 12),
and ``FULL=1`` runs them at the sizes of variants A and B. At these small pair
counts a pass of the fitter waits for its solver (specification, section
12.3), so the top-level testbench gives S a vertical blanking of 220 lines
and T one of 400 lines, and a frame period of about 2 ms holds a fit. The
testbenches are listed below.

=================  =============================================================
Target             Checks
=================  =============================================================
tb-matcher         pairs and descriptors against the model, pans of exactly R,
                   sub-pixel shifts, flat and bad frames, stream gaps
tb-pair-buffer     bank handover and release between drifting clocks, resets
                   of each side at each toggle parity, a frame that starts
                   while a frame in flight at a fit reset drains
tb-fitter          fit results against the model, seed 0, too few pairs,
                   collinear pairs, fit cycles, no use of the pair count or a
                   solver map before it is written
tb-motion          chain length, distance and composed maps against the chain
                   rule, invalid fits and bad frames, no use of a result slot
                   or a map before it is written
tb-core-pipeline   matcher, pair buffer, fitter and motion unit together
                   against the model's trace records
tb-seg-front       change mask against the model for pans, rotation and zoom
                   at the envelope edge, port stalls and overfetch
tb-seg-back        filters at every window and vote count, labelling of
                   merging, recycling and overflowing patterns, payload words
tb-segmenter       front and back end together on generated frames
tb-sdram           SDRAM ports, arbiter, controller and behavioural SDRAM
                   with a scoreboard, credit rule, refresh and resets
tb-camera          capture, frame writer and health with faulty cameras,
                   clock stops, a fast clock, geometry changes and resets,
                   ignored lines, long runs of bad frames and the writer's
                   tag step
tb-regbus          every register, clamping, events, configuration crossing
tb-ethernet        datagram framing and checksums, priorities, drops,
                   register requests and replies, ARP, receive resets in and
                   around a frame, each request answered or counted once, no
                   use of a register without reset before it is written,
                   pixel resets 1 to 200 pixel clocks after the last word of a
                   held payload or of one dropped for a full FIFO and 1 to 4
                   after the first word of one dropped, each payload counted
                   as dropped once
tb-video           every active pixel against the picture rule, outlines of up
                   to 64 boxes, lists near the video start of frame, three
                   lists back to back, loss, channel choice, video off, a
                   line FIFO underflow and resets
tb-control         I2C and MDIO masters against target models, bus timing
                   with the edge times of fast mode, back-to-back
                   transactions, missing acknowledge, resets in
                   mid-transaction and the bus clear of a target that holds
                   SDA low
tb-cells           block RAM, multiplier and DDR cell models of the netlist
                   runs (section 5.1), under Icarus
=================  =============================================================

2.2 Top-Level Testbench
-----------------------

The top-level testbench drives the camera pins of ``mtd_top`` from generated
frames, holds the behavioural SDRAM on the SDRAM pins, decodes every
datagram at the RGMII pins and configures the design through register
datagrams. It writes the model's trace records from the design and compares
them with the model run on the same frames, record for record. Its scenarios
are named in the review table, and ``make -f tb/tb.mk tb-top-full`` runs the
full-size scenario, which also measures the latency from a frame's last pixel
at the camera pins to the last bit of its datagram. The scenario files are
described in section 6.

2.3 Control, Register and Fault Scenarios
-----------------------------------------

The top-level testbench holds an I2C target on each of the three I2C ports
(camera 0, camera 1 and the video transmitter), a clause 22 PHY on MDC and
MDIO, and a decoder of the write bursts at the SDRAM pins. The I2C target
acknowledges only its own 7-bit address, keeps a register array with one-
or two-byte register addresses, and checks start, stop and repeated-start
framing, the acknowledge of the read byte and the SCL timing. It behaves as
a standard target. It changes SDA only after SCL falls, it takes a start or
a stop whenever SDA changes while SCL is high, and a reset of the master
does not reach it, so a reset inside a byte leaves it driving SDA until the
bus clear has clocked it to the end of its byte. The SCL timing is not
measured from such a reset to the next start or stop. The PHY
checks the preamble, the turnaround and the MDC period. A scenario drives
them through register scripts, which send register datagrams in order,
wait, poll a register and compare read data, status codes and counter
steps. The scenarios are listed below.

======================  ====  ====================================================================
Scenario                Var.  Checks
======================  ====  ====================================================================
i2c_control             S, T  a write and a read on every port with one- and two-byte register
                              addresses, an absent address (bit 1), writes while busy, the bus
                              released within one system clock by a camera 0 and by a system
                              reset in mid-transaction, bit 2 after the camera reset, SCL of
                              2.56 us within 2 percent and the fast-mode low and high times
mdio_control            S, T  PHY register writes and reads, busy, a command ignored while busy,
                              MDC period of 0.512 us within 2 percent
registers_all           S, T  every register of the global and channel blocks: reset values,
                              masks, clamps, read-only registers ignoring writes, W1C events,
                              status 2 at unused addresses, and the counters provoked by bad
                              requests, a bad FCS, a frame cut by a receive reset, lines after
                              the last line, a pixel reset inside a line and a short line
fault_quick_start       S, T  a frame that starts 12 camera clocks after a frame cut by a camera,
                              pixel or fit reset placed within 300 ns of its last pixel: the
                              resume rule, the model's records, and a dropped-frame count equal
                              to the frames that ended across a fit reset without a fit
fault_fast_clock        S     two frames on a 100 MHz camera clock end bad, and cam_status shows
                              the lost state with cause 7 (clock too fast)
fault_pix_burst         S     pixel resets inside lines: every SDRAM write burst is whole and
                              holds a camera row, and bursts_discarded counts
fault_bad_run           S     57 bad frames in a row: the slot of the newest good frame is not
                              written, and the video pins show that frame
video_picture           S, T  a whole video frame at the pins against the picture that the
                              specification's video rules give for the camera frames, lists,
                              loss states and ``video_channel`` around its video start of
                              frame, with lists of up to 64 boxes
receive_errors          S, T  a request with a wrong preamble byte is ignored without a count,
                              one with RX_ER inside the frame counts in ``rx_frame_errors``, one
                              with operation code 2 in ``requests_dropped``, and none is
                              answered; an ARP request for ``local_ip`` is answered with every
                              field and the FCS checked, one for another address is not
video_boxes_channel1    T     the video check of video_picture with channel 1 shown, on a frame
                              whose list holds boxes, so the outlines of channel 1 are drawn
fast_clock_channel1     T     fault_fast_clock on camera 1, with channel 0 not lost meanwhile
register_access_rules   S     reset values, stored bits and clamps of the interface document,
                              status 2 at unused addresses, bad requests, and a rewrite of
                              ``local_mac_low``, ``local_ip`` and ``ports``: the reply leaves
                              from the new values, a request to each old value is dropped
                              without a count or an event, the new address and the broadcast
                              MAC address are answered, and only the new IP address gets an
                              ARP reply
vsync_first_line        S, T  frames whose VSYNC of three clocks rises in the clock of HSYNC of
                              row 0, and one or two clocks before it: each frame is good with
                              all its lines and has its list, compared with the model, no status
                              datagram reports a loss, and ``frames_good``, ``frames_bad``,
                              ``loss_events``, ``lines_ignored`` and ``cam_status`` agree, on
                              camera 0 and in T on camera 1 as well
i2c_bus_clear           S, T  a reset written when the target starts to drive the acknowledge
                              of the data byte of a write, or bit 7, a zero, of a read byte, a
                              camera reset on camera 0 and in T on camera 1 and a system reset
                              on the video transmitter, with the landing checked at the raw
                              reset: both lines released, bit 2 set after a camera reset, the
                              target idle after the bus clear, a command sent at once after the
                              reset that waits for the clear, and the next write and read done
                              with the right bytes
cam_control_pins        S, T  RESET_N, PWDN and FSIN of both cameras for every value of
                              ``cam_control`` with frames streaming, and FSIN held high for
                              2 ms
reset_pix_fitting       S, T  pixel resets 100 and 700 us after a frame's last pixel, inside
                              the fit and the segmenter's reference reads: read bursts in
                              flight at the reset never reach the segmenter, and the frames
                              after the reset match the model
======================  ====  ====================================================================

The video check captures the first video frame that starts after a given
camera frame. Its video start of frame lies 8,801 video clocks before the
VSYNC that follows, and an input that changes within its window around that
instant is taken both ways, so the capture must equal one of the pictures
that result. Every pixel of the active area is compared, including the
black outside the picture and the red outlines.

A camera or pixel reset is placed against a frame's last pixel by sending
its request earlier by the latency from the receive queue to the raw
reset, which is measured once with a video reset before the cameras start.
In S the I2C port of camera 1 is used with its camera clock stopped. The
scenarios fault_bad_run, video_picture and video_boxes_channel1 simulate a
whole 1080p30 video frame, and registers_all, fault_quick_start,
fast_clock_channel1 and reset_pix_fitting run long in T because of its long
vertical blanking, the last one in S too. ``reset_fit_first_cycle`` (S,
section 2.7) runs 23 frames. These take more than two minutes each, so they
run with ``make -f tb/tb.mk tb-top-slow`` and not in CI.

2.4 Full-Length Runs
--------------------

``make -f tb/tb.mk tb-top-long`` runs the top-level testbench at full size
and at the stated rates. Scenario ``full_a12`` takes variant A through 20
frames of one 1920 x 1080 camera in 2,200 x 1,125 clocks, and
``full_b12`` takes variant B through 20 frames of two 1280 x 720 cameras in
3,300 x 750 clocks on drifting, unrelated camera clocks. Both raise
``fit_hypotheses`` from 1,024 to the clamp of 4,096 after frame 11.
``full_b_camera_stop`` stops camera 1 in mid-frame, later sends it a short
frame and checks the loss flag, the other channel and the resume. Every
pair set, fit and list is compared with the model as in the other
scenarios.

A scenario with the ``statistics`` line also measures, for every list, the
latency from the last pixel of its frame at the camera pins to the last bit
of its datagram at the RGMII pins, the SDRAM traffic of every stream and the
controller's efficiency, the warp overfetch of each reference, the peak fill
and any lost write of every FIFO, and video underflows.
``tb/top/long_summary.py`` writes the summary and fails on a failed run, a
missing statistic or a statistics line that it cannot parse. The runs take
about 75 minutes on three cores and are not part of CI.

2.5 Line Coverage
-----------------

``make coverage`` builds the top-level testbench a second time with
Verilator's line coverage in ``build/tbtop_coverage``, runs the CI and slow
scenarios of S and T in that build and merges the line counts of each
geometry with ``tools/coverage_report.py``. S has the arrangement of variant
A (one channel, R = 16, eight fitter lanes, 512 labels) and T that of
variant B (two channels, R = 12, three lanes, 384 labels), so each elaborates
the same modules and instances as its variant at a smaller frame size. The
generate branches that the frame size chooses hold no counted line, and the
builds of S, T, A and B count the same lines. The figures of S are
therefore reported as those of variant A and the figures of T as those of
variant B.
``make coverage COVERAGE_LONG=1`` adds the full-length runs of A and B to
their variants. The target is part of ``make full`` and not of CI.

Verilator counts the statements of always and initial blocks and of
functions. A line therefore counts when it holds such a statement in a file
of ``rtl`` in the variant's build. Continuous assignments, declarations and
generate branches that the variant does not elaborate are not counted, and
neither are the testbench, the SDRAM model and the cell models. A line is
covered when any instance of its module executed it in any scenario of the
variant. The bar is given below.

=============================================  ==========
Figure                                         Bar
=============================================  ==========
Covered lines of each variant                  >= 90 %
=============================================  ==========

Each scenario writes its counts beside its result, after the old file has
been removed. The report reads every file and stops with exit code 1 when a
file is missing, is not a Verilator coverage file, has a line that it cannot
parse, or holds no line points, when a variant has no file or no line of
``rtl``, and when ``verilator_coverage`` is missing or fails. It exits with
code 2 when a variant is below the bar. It prints the lines and covered
lines of every file and variant and writes each uncovered block, a run of
uncovered lines with no covered line between them, to
``build/tbtop_coverage/uncovered.txt``. ``tools/coverage_report.py
--self-test`` checks the merge and the bar on constructed files and checks
that each of those bad inputs fails. The target also fails when a scenario
fails.

2.6 Lines Not Covered
---------------------

No line is excluded from the figures. The lines that the scenarios leave
uncovered fall into the classes below.

* Simulation checks. The ``$display`` lines of the checks inside
  ``ifndef SYNTHESIS`` run only on a design error, and a run in which one
  prints fails. The geometry check of ``mtd_seg_front`` runs once at start.
* Default arms of state machines in ``mtd_eth_rx``, ``mtd_eth_tx``,
  ``mtd_fitter_refit``, ``mtd_fitter_solver``, ``mtd_matcher_refine``,
  ``mtd_motion``, ``mtd_seg_back_list`` and ``mtd_video_overlay``. Their state registers take only the listed states
  after reset.
* Lines of another variant or geometry. In A the transmitter's source and
  turn flag for the list of channel 1 never run, and in B the one-channel
  address layout of the frame writer. The matcher clears its tile-run flag
  one pitch after the last tile starts, which lies inside the frame only
  where the margin beyond the tile grid exceeds about seven pixels. This
  holds for the columns of S, A and B and for the rows of B alone.
* Logic that cannot act in this design, listed in the table below. The
  RTL is kept unchanged and the cases are reported as known issues.
* Cases outside the specified operation, listed in the second table below.
* Cases that the pins can reach but no scenario reaches, listed in the third
  table below with the reason why no scenario was added.

The logic that cannot act is listed below.

=======================  ====================================  ===============================================
File                     Lines                                 Reason
=======================  ====================================  ===============================================
mtd_frame_writer         every branch on ``invalidate``        the shell ties the input to zero
mtd_fitter               ``ABANDON`` and its entry             the pair buffer's fit side and the fitter share
                                                               one reset, so a bank never disappears under a
                                                               running fit
mtd_motion               result skid (``queued``)              the fitter spaces results by 256 fit clocks,
                                                               more than the longest composition of eight steps
                                                               of seven clocks and the record handshake, and
                                                               the fitter, motion unit and crossing share one
                                                               reset
mtd_eth_rx               access done in the clock of its       the register file answers three system clocks
                         request (``EXEC_REQUEST``)            after it takes an access, and the slice between
                                                               them adds two more
mtd_video_select         ``third`` of two equal banks          the bank being filled is never the shown or the
                                                               newest bank
mtd_pair_buffer          ``fill_overflow``                     the matcher gives at most one pair a tile, and
                                                               a bank holds one pair a tile
mtd_seg_back_label       free-label search in the last group   fewer labels are in use at once than fill every
                         and ``overflow``                      group but the last, at every geometry, so the
                                                               table cannot overflow
=======================  ====================================  ===============================================

The cases outside the specified operation are listed below.

=======================  ====================================  ===============================================
File                     Lines                                 Reason
=======================  ====================================  ===============================================
mtd_pair_buffer          a frame end with no free bank         needs a fit longer than a frame period, which
                         (``mark_bad``, ``fill_lost``)         the specification excludes (section 8.4) and
                                                               the testbench reports as a failure
mtd_eth_rx               receive FIFO full (``frame_lost``)    the FIFO of 16 entries is read every system
                                                               clock and fills only in frames of about 80,000
                                                               bytes at a clock difference of 200 ppm
mtd_video                line FIFO underflow                   needs an SDRAM shortfall for video reads, which
                                                               the arbiter serves after camera writes only
mtd_video_select         ``skip`` of a list at a nearly full   needs three lists of 64 boxes of the shown
                         record FIFO                           channel back to back, while lists come one a
                                                               frame and leave the list port within
                                                               microseconds
=======================  ====================================  ===============================================

The cases that the pins can reach but no scenario reaches are listed below.

=======================  ====================================  ===============================================
File                     Lines                                 Reason no scenario was added
=======================  ====================================  ===============================================
mtd_video                words dropped after a video reset     the reset must fall within a read burst of about
                         with reads in flight (stale words)    160 ns, and the testbench places resets by
                                                               camera time
mtd_list_port            payload dropped, or a payload start   needs four payloads waiting for the transmitter,
                         without its header after a reset,     or a system reset during the transfer of a
                         and the discard state                 payload, which lasts under 2 us and has no
                                                               trigger in the testbench. The cut of a payload
                                                               over 140 words in the same block cannot act,
                                                               because a list of 64 boxes has 140 words
mtd_video_select         list capture aborted                  needs a list port reset during a list capture,
                                                               as above
mtd_eth_tx               source no longer valid in ``LOAD``    needs a source to drop its valid in the one
                                                               clock after it was picked
mtd_frame_writer         frame forced bad on its last pixel    needs a drop inside the writer (queue full, slot
                         (closing word)                        full or a row off the burst grid) in a frame that
                                                               the capture passes whole
mtd_matcher              start of frame inside an open frame   needs a frame that reaches the core without its
                                                               closing word
mtd_fitter_refit         singular normal matrix, or a result   needs an inlier set that is collinear, or one
                         out of range                          whose fit lies outside the motion format, while
                                                               the hypothesis that picked it passed the area
                                                               check
mtd_seg_back_label       path splitting of a two-level climb   needs a mask whose labels merge twice along one
                         and its resolve stage, and in A a     path, or a run that ends in the clock that
                         run that finishes as its row closes   closes its row, which the generated scenes did
                                                               not give; the unit testbench drives such
                                                               patterns
=======================  ====================================  ===============================================

2.7 Resets of One Domain
------------------------

Each clock domain's reset has a top-level scenario that asserts it alone,
through ``domain_reset``, in the middle of a frame, once at each parity of
the toggle of the register crossing into the domain and with a register
write to the domain still crossing when the reset arrives. A reset of
bits 0 to 5 lasts 1,023 system clocks (8.184 us) and a system reset about
81 system clocks (specification, section 3.2). The reset scenarios are in
the CI list, and ``reset_fit_first_cycle`` is in the slow list.

The first clock after a reset is, for each port, the first clock edge at
which the logic behind the port is out of reset. The first-clock probes of
``tb/top/tb_top_probes.sv`` are bound to every side of every gray-pointer
FIFO, held-data handshake and toggle synchronizer, to the camera and RGMII
input pins, to the pair buffer's pixel-side input, to the user sides of the
SDRAM ports, to the arbiter's read data of each read port, to the list
ports, to the register file and to the SDRAM controller. They report for
the resets of the reset scenarios and for the placed resets of the fault
scenarios. At that edge each probe records whether the port is offered an
access (a valid, a read or write enable, a pending request or an active
pin) and whether it takes one. A crossing side and the ports beside it must
take nothing in their first clock, because their full, empty and open flags
are registers that the reset sets (specification, section 3.2), and the run
fails otherwise. Every reset case also fails when no probe reports the end
of its reset.

The resets, the scenario of each, the accesses that their ports were
offered in the first clock and the outcome that the specification gives
are listed below. Ports that no row names were offered nothing in their
first clock, because the logic on the far side of each is held by the same
raw resets and is itself still idle. The figures come from the runs of
``make -f tb/tb.mk tb-top`` with ``TOP_SCENARIOS_S`` and ``TOP_SCENARIOS_T``
set to the scenarios named, and of ``make -f tb/top/top.mk top-run-S`` for
the slow ones, on the testbench of commit fef1f1f with the arbiter probes
and the report of placed resets added, where every one passed.

.. list-table::
   :header-rows: 1
   :widths: 7 15 40 38

   * - Reset
     - Scenario
     - Ports and their access in the first clock
     - Outcome (specification)
   * - cam0
     - ``reset_cam0`` (S)
     - 7 ports leave reset. The camera pins carry a line (HSYNC high with a
       pixel) and are not taken. The read side of the camera FIFO has its
       read enable and is empty. The source of the geometry handshake holds
       the geometry that the register file sends again, and does not load it
       in that clock. The geometry reaches the capture 80.8 ns after the
       domain leaves reset.
     - The capture waits for the geometry and the next VSYNC, the frame cut
       by the reset ends bad and is not kept, and the next whole frame is kept
       and fitted within two frames (sections 3.2 and 9.3).
   * - cam1
     - ``reset_cam1`` (T)
     - The same 7 ports of camera 1 with the same accesses, and the same
       80.8 ns to the geometry. Channel 0 runs on.
     - As for cam0, and channel 0 is not affected.
   * - pix
     - ``reset_pix`` (S), ``reset_pix_fitting`` (S, slow)
     - 53 port sides leave reset, those of the pixel domain, both cameras
       and the fit domain. The camera pins carry a line, the camera FIFO's
       read side has its read enable, and the sources of the geometry
       handshake and of both configuration handshakes hold a block to send
       again. None is taken. The configuration reaches the pixel side 56.0 ns
       after the domain leaves reset. In ``reset_pix_fitting`` (S, slow) a
       short pixel reset during the segmenter's reference reads ends while a
       read burst is in flight, and the arbiter has read data of the
       segmenter's port in that port's first clock, which it drops.
     - Every stored frame is invalid and each channel restarts as after a
       camera loss. Granted write bursts are written whole and the others are
       counted in ``bursts_discarded`` (sections 3.2 and 7.2).
   * - fit
     - ``reset_fit`` (T), ``reset_fit_first_cycle`` (S, slow)
     - In ``reset_fit`` 12 port sides of both channels leave reset and none
       is offered an access. In ``reset_fit_first_cycle`` ten short fit
       resets are each aimed so that the pair buffer's pixel side leaves
       reset in the clock of the matcher's frame_end of the frame in flight.
       In 6 of the 10 the frame_end came in that clock and was not taken.
     - The frame in flight at the reset hands over no bank and gets no fit,
       is counted in ``frames_unfitted``, and the next frame, whose start the
       pair buffer saw, starts the chain and is fitted (section 8.4).
   * - sys
     - ``reset_sys`` (S)
     - 73 port sides of every domain leave reset. The request that reads
       ``id`` starts at the RGMII pins in the first receive clock after the
       receive reset ends. The camera pins, the camera FIFO's read side, the
       geometry and configuration sources, the video selection's source and
       the read side of its list FIFO are offered as in the rows above. None
       is taken. The register file and the SDRAM controller are offered
       nothing in their first clock.
     - The reply to the request that asked for the reset is lost, the
       registers return to their reset values, the first access reads
       ``id`` correctly, the SDRAM is initialized again and each channel
       restarts (section 3.2).
   * - eth_rx
     - ``reset_eth_rx`` (S)
     - 3 port sides leave reset. A register request starts at the RGMII pins
       in the first receive clock after the reset ends. Both sides of the
       receive FIFO are offered nothing in their own first clock.
     - The frame in flight is dropped and counted in ``rx_overruns``, a
       request behind it gets no reply, and the request that starts in the
       first receive clock is received whole and answered (sections 3.2 and
       10.2).
   * - vid
     - ``reset_vid`` (S)
     - 10 port sides leave reset. The source of the video selection holds the
       choice to send again, and the read side of the list record FIFO has its
       read enable and is empty. None is taken. The video read port and the
       arbiter's read data for it are offered nothing.
     - Video timing restarts at the top of a frame, the first active line
       comes within one line period (94.3 ns to the first enable here), and
       the other domains are not affected (sections 3.2 and 11.1).
   * - cam0, pix, fit
     - ``fault_quick_start`` (S), placed resets
     - Short resets near a frame's last pixel, before a frame that starts
       12 camera clocks later. Their ports are offered the accesses of the
       rows above, the camera pins, the camera FIFO's read side and the
       geometry and configuration sources, and take none.
     - The resume rule of section 9.3 and the dropped-frame count of
       section 8.4.

The following ports cannot be offered an access in their first clock by
any scenario, because the far side of each is held by the same raw resets
and leaves reset no earlier than two clocks before it: the user and system
sides of the SDRAM ports, the list ports, the pair buffer's fit side, the
motion record crossing, the video read port and the sides of every
handshake whose source is reset with it. The following accesses could
reach a port in its first clock but are not made by any scenario, and are
listed as misses:

* read data of a burst granted before a video reset, arriving at the
  arbiter in the first clock of the video read port. The video reset of
  ``reset_vid`` lasts 8.184 us, far longer than a burst, and no short video
  reset is placed inside the reads of video out;
* SDA, MDIO and SDRAM DQ levels in the first clock after a system reset,
  which no probe records;
* a pair (rather than a frame_end) of a frame in flight in the pair
  buffer's first clock, which ``reset_fit_first_cycle`` does not aim at.

The aim of ``reset_fit_first_cycle`` rests on measurements inside the run:
the delay from a frame's last pixel to the matcher's frame_end and the
lead from a request to the pair buffer's first clock, corrected by the
mean miss of the attempts before. The clock crossings on the way leave a
jitter of one pixel clock, so a change of the pipeline or of the request
path can lower the number of hits, and the scenario fails when no attempt
hits. Both checks of this section were seen to fail once, with the
expectation reversed in a copy of the testbench (a crossing side required
to take a transfer, in ``reset_eth_rx``, and the frame in flight required
to be fitted, in ``reset_fit_first_cycle``), and the reversal was not kept.

3 Hold Check
============

nextpnr reports no hold figures, so the hold time of every same-clock path
is checked after routing by the hold check (``make -f flow/flow.mk
VARIANT=A SEED=1 hold-check``). It reads the timing report written with
``--detailed-timing-report``, the routed netlist written by ``--write``, the
speed grade 7 cell timing of the Trellis database and the device figure table
``constraints/device_figures.csv``.

3.1 Method
----------

For every register input the report gives the earliest and the latest
arrival, counted from the launching clock edge and including the
clock-to-output delay of the source. The check takes every input whose
capturing clock is the launching clock, on the same edge. The hold slack of
such an input is its earliest arrival minus the hold time of its cell kind
and pin, taken as the largest of the three corner values in the database,
minus the clock skew bound of section 3.3. A slack at or below zero fails
the check.

Inputs reached from another clock are bounded by the crossing check and are
not checked here. Where logic of several clocks meets in front of one input,
the report gives one arrival for each launching clock without naming it, so
that input is checked at the earliest of its arrivals as if it were a
same-clock path. Paths from a pin and to a pin, and the pad inputs of the
I/O registers, are decided by the I/O timing check of section 4, and the
check prints their numbers.

3.2 Pin Mapping
---------------

The database sections used for each cell kind are listed below. A
distributed RAM write port is a TRELLIS_COMB cell in DPRAM mode.

=================  ================================  =====================================  ============
Cell kind          Inputs                            Database section and pin               Clock pin
=================  ================================  =====================================  ============
TRELLIS_FF         DI, M, CE, LSR                    SLOGICB, DI0 and M0 or DI1 and M1      CLK
                                                     by the flip-flop slot
TRELLIS_COMB       WD, WAD0 to WAD3, WRE             SDPRAME, WD0 or WD1 by the LUT slot    WCK
DP16KD             address, data and enable pins     DP16KD by REGMODE_A and REGMODE_B,     CLKA or CLKB
                                                     and by the write modes where listed
MULT18X18D         A, B, CE, RST, SIGNEDA, SIGNEDB   MULT18X18D by the registers in use     CLK0
IOLOGIC, SIOLOGIC  TXDATA, TSDATA, CE, LSR           IOLOGIC by the registers in use        CLK
=================  ================================  =====================================  ============

The database gives no hold time for the data inputs TXDATA0 and TXDATA1 of
the DDR output register (ODDRX1F), and the family data sheet gives no figure
for the inputs of the I/O registers behind the fabric. These two inputs
therefore take the figure ``oddrx1f_txdata_hold`` of the device figure
table, which is the database hold of the same input of the output register
(OREG), 0 ns. It is marked assumed, and the check counts the inputs that use
it. A clocked input of any other cell kind, an input that neither the table
nor the device figure table maps, and a section or entry that the database
lacks stop the check with an error.

3.3 Clock Network
-----------------

Neither the nextpnr report nor the database gives a delay for the global
clock network. nextpnr models every pip of that network with one default
delay, so all leaves of a clock are equally late in its model. The skew is
therefore bounded instead of computed.

Every clock of the design reaches its leaves from a DCCA global buffer over
the primary clock network. The DCCA drives a global line that the centre
multiplexer hands to each quadrant. There a spine carries the line to the
tap columns, a tap in each row drives the horizontal branch of that row, and
the clock multiplexer of each tile takes the branch to the clock pin of a
slice, block RAM, multiplier or I/O register. The family data sheet bounds
the skew between any two leaves of one primary clock by the primary clock
skew, which the device figure table holds as ``t_skew_primary``, 0.462 ns
for speed grade 7 (assumed). The bound applies only to a clock that stays on
that network and reaches every load, so the check confirms the following
from the routed netlist for every capturing clock.

* The clock net carries the ECP5_IS_GLOBAL attribute and is driven by
  exactly one DCCA.
* Its ROUTING attribute is not empty.
* No wire of its ROUTING attribute is a span wire of the general routing
  (H00 to H06, V00 to V06).
* The clock pin wire of every load of the net is in its ROUTING, and every
  checked input belongs to a load of its capturing clock.

The clock pin wires are listed below. Each lies in the tile of the load's
bel. The multiplier wire is the name of the Trellis tile database and has
not been seen in a routed run of this design, which has no registered
multiplier.

=================  ============  ===================================
Load               Clock pin     Wire in the tile of the bel
=================  ============  ===================================
TRELLIS_FF         CLK           CLK0_SLICE to CLK3_SLICE by slice
TRELLIS_COMB       WCK           WCK0_SLICE or WCK1_SLICE by slice
DP16KD             CLKA, CLKB    JCLKA_EBR, JCLKB_EBR
MULT18X18D         CLK0 to CLK3  JCLK0_MULT18 to JCLK3_MULT18
IOLOGIC, SIOLOGIC  CLK           JCLKA_IOLOGIC and so on by bel
EHXPLLL            CLKI          CLKI_PLL
=================  ============  ===================================

A clock that fails a test stops the check with an error, and its inputs are
counted as not checked. The check also stops with an error on any net that
has a driver and loads but no routing, because the report then gives an
estimated arrival for it.

nextpnr 0.11 routes a DCCA net onto one of 16 global lines, and in its model
only lines 0 to 7 may feed fabric inputs. A block RAM clock, a PLL input and
a reset count as fabric inputs, and a DCCA that drives only flip-flop and
I/O clock pins takes the lowest free line all the same. When no fabric line is left,
nextpnr skips the net without a message, and its routers leave a global net
alone, so the net is written without routing and the bitstream carries no
connection for it. The routed designs of 2e6f401 have twelve DCCA nets. The
eight that were routed first took lines 0 to 7, and ``pix_clk`` and the
three reset nets ``pix_reset``, ``pix_fit_reset_pix`` and
``pix_fit_reset_fit`` were left unrouted in every run. The check now stops
on them. An earlier version of the check took the empty ROUTING of
``pix_clk`` for routing that nextpnr had not written and accepted the net.

3.4 Skew of Nearby Leaves
-------------------------

The routed clock network was examined for a smaller bound on two leaves in
neighbouring tiles. The failing input of B seed 1 that is on a routed clock
is the address input ADA12 of a block RAM of the video channel selector at
X107/Y22, reached from a flip-flop at X108/Y21 over one pip. The ROUTING of
``clk_vid`` takes the flip-flop's clock from the branch wire G_HPBX0500 of
row 21 and the block RAM's from that of row 22. The two branches are driven
by their own taps, and the two taps by one vertical tap line or by two, as
the tap columns of the tiles decide. nextpnr binds each branch wire without
the pip of its tap, so the ROUTING does not say which.

The two leaves therefore share the global line down to the spine or to one
vertical tap line, and differ in a tap buffer, a stretch of branch wire and
the clock multiplexer of the tile, which is not the same in a logic tile
and a block RAM tile. Neither the Trellis timing database nor the family
data sheet gives a delay or a skew for any of these. No bound smaller than
the device-wide primary clock skew can be defended from the open data, and
the check charges that bound to every path.

The failing inputs can be fixed as follows. Every one is reached over a
single pip, 0.465 ns after the clock (0.378 ns clock-to-output of the
flip-flop and 0.087 ns of routing). The next shortest arrival at a block RAM
input in the three runs is 0.692 ns, which passes even the largest block RAM
hold of 0.228 ns with the skew bound, by 0.002 ns.

* A skew figure for leaves that share a tap or a spine, from the vendor's
  timing model, would give a per-pair bound. None is public.
* A LUT placed as a buffer in front of a block RAM input adds at least the
  0.176 ns of the LUT and a second pip, which gives an arrival of 0.728 ns
  and a slack of 0.038 ns on the worst input. In front of every block RAM
  input driven straight from a flip-flop it takes 2,653 LUTs in A and 3,934
  in B, so only a targeted buffer is affordable.
* A placement rule that keeps a flip-flop driving a block RAM input out of
  the tiles that reach the input over one pip forces a second pip. If it is
  as fast as the first, the arrival is 0.552 ns, which passes the inputs
  whose hold is below 0.090 ns, most address and enable inputs among them,
  but not the data inputs. nextpnr 0.11 has no such rule and no hold
  repair, so it would need a script between placement and routing.

None of these was made here.

3.5 Results
-----------

The check prints the skew bound, the network of each clock, for each clock
the number of inputs checked, the worst slack and its input, and then the
five worst inputs of the design. Its exit codes are given below.

====  ==============================================================
Code  Meaning
====  ==============================================================
0     every same-clock input has a positive hold slack
1     at least one hold slack is at or below zero
2     an input file, section, entry or figure cannot be read, an input
      or a clock cannot be mapped, a clock does not reach its loads, a
      net with loads has no routing, or no input was checked
====  ==============================================================

The check was run on the routed designs of 2e6f401 with ``make -f
flow/flow.mk VARIANT=A SEED=2 BUILD=<run folder> -o <report> hold-check``
and likewise for A seed 4 and B seed 1. The results are listed below. Every
run stops with code 2 on the unrouted ``pix_clk`` and reset nets, whose
inputs are not checked. The ten RGMII transmit inputs took the assumed
ODDRX1F hold.

=========  ==========  ===========  ==========  ==========================================  ==============
Run        Inputs      Not checked  Worst (ns)  Worst input                                 At or below 0
=========  ==========  ===========  ==========  ==========================================  ==============
A seed 2   44,278      37,923       0.009       flip-flop M inputs, several clocks          0
A seed 4   44,278      37,923       0.009       flip-flop M inputs, several clocks          0
B seed 1   56,248      68,327       0.000       channel selector DP16KD ADA12, clk_vid      1
=========  ==========  ===========  ==========  ==========================================  ==============

An earlier version of the check, which accepted ``pix_clk``, found 8, 2 and
8 failing inputs on the three runs, all of them block RAM inputs reached
over one pip, the worst at -0.225 ns. All of them but the one of B seed 1
on ``clk_vid`` are on ``pix_clk``, which is not routed in these designs, so
those figures do not describe a working bitstream. Without the skew bound the worst slacks are
0.237, 0.437 and 0.237 ns on those inputs and 0.471 ns on the flip-flop
inputs.

3.6 Limits
----------

The skew bound is the data sheet's figure for any two leaves of the device,
and it is applied to every path, for the reasons of section 3.4.

nextpnr gives each routing arc a single delay for both ends of its arrival.
The earliest arrival therefore holds the fast-corner cell delays but no fast
routing, and the slack is optimistic by the difference. The open database
has no fast-corner routing figure to correct it.

The ODDRX1F hold and the skew bound are assumed figures that have not been
checked against a copy of the data sheet. Asynchronous reset inputs are
checked against the synchronous LSR hold time of zero, and their removal
time is not modelled.

4 I/O Timing Check
==================

The I/O timing check (``make -f flow/flow.mk VARIANT=A SEED=4 io-check``)
decides the setup and hold margins of every external interface on a routed
design. It confirms first that each interface has the structure that its
budget assumes, and then forms each margin of the budget from the routed
design, the database and the figure tables. Paths from a pin and to a pin
are decided here and not by the hold check of section 3.

4.1 Inputs
----------

The check reads the files listed below.

==============================================  ==========================================================
Input                                           Use
==============================================  ==========================================================
nextpnr report, ``--detailed-timing-report``    routed arrival [min, max] at each register input and
                                                pad buffer input, with its launching and capturing clock
nextpnr routed netlist, ``--write``             I/O cells and their I/O logic, register modes, input and
                                                output delays, clock nets and their routing, PLL settings
Trellis cell timing, speed grade 7              cell and pad buffer delays, register setup and hold
Pin table                                       role and I/O type of every ball
Clock table                                     period of each clock that enters on a ball
Device figure table                             device figures that the database lacks, all assumed
Interface budget table                          figures of the parts, the board, the standards and the
                                                design settings that the RTL does not expose
SDRAM controller, I2C and MDIO master RTL       CAS latency, ``READ_CAPTURE`` and the tick counts of a
                                                bit, each a parameter that no instance overrides
==============================================  ==========================================================

Every ball of the pin table takes a role from its name. The routed I/O type
of each ball must match the pin table.

4.2 Structure
-------------

A budget holds only for the cells and clocks that it was drawn for, so the
check confirms the structure of each interface from the routed netlist
before it forms a margin. The structure confirmed for each interface is
listed below. Every clock net must be driven by a DCCA from the named ball
or PLL output, carry routing, and reach the clock pin of each register
that it clocks.

=================  ==========================================================================
Interface          Structure confirmed
=================  ==========================================================================
Camera 0 and 1     D[9:2], HSYNC and VSYNC in the input register of their I/O logic without
                   input delay, clocked from the port's PCLK ball without PLL
SDRAM              command, address and DQM in OREG, DQ in IREG, OREG and TSREG without
                   input delay, all on one PLL output, sdram_clk from ODDRX1F with D0 high
                   and D1 low on a PLL output of the same period
RGMII transmit     data, control and ``eth_txc`` in ODDRX1F of one I/O type on one PLL
                   output, ``eth_txc`` with D0 high and D1 low
RGMII receive      data and control in IDDRX1F, clocked from the ``eth_rxc`` ball, with one
                   input delay setting for all balls, either none or the 39 steps of
                   SCLK_CENTERED
Video out          27 outputs in OREG, vid_pclk from ODDRX1F with D0 low and D1 high, all
                   clocked from the clk_vid ball
I2C, three ports   SCL and SDA open drain, a constant low on the data input, driven through
                   the output enable by fabric registers of ``sys_clk``, SDA sampled by one
                   fabric flip-flop of ``sys_clk``
MDIO               MDC and MDIO driven by fabric registers of ``sys_clk``, MDIO with an output
                   enable and sampled by one fabric flip-flop of ``sys_clk``
Other balls        D[1:0] of each camera without a load, clock balls on DCCA buffers,
                   clk_25m straight to the CLKI input of the PLL, static levels listed and
                   not timed
=================  ==========================================================================

No output register may use the output delay, and only the RGMII receive
balls may carry an input delay.

4.3 Margins
-----------

Each margin is a signed sum of terms, and it passes when it is above zero.
Times are counted from the clock edge at the leaves of the primary clock
network. The database has no delay for that network, so an input clocked
from a ball takes the data sheet's window at the balls, and two leaves
differ by at most the primary clock skew of the device figure table. The
check prints every term with its sign, value, source mark and label. The
marks are listed below.

====  ==========================================  ======================================
Mark  Source                                      Examples
====  ==========================================  ======================================
R     timing report of the routed design          arrival at an ODDRX1F data input,
                                                  SCL out, MDIO in
T     Trellis cell timing                         OREG and pad buffer, IREG setup
P     PLL cell of the routed design               period, phase of CLKOS against CLKOP
H     parameter of the RTL                        CAS latency, a number of clocks of a
                                                  bit cell
C     clock table                                 period of a clock entering on a ball
S     standard row of the budget table            I2C fast mode, IEEE 802.3 clause 22
D     design row of the budget table              synchronizer stages
A     assumed row of either figure table          clock skew, board traces, parts
====  ==========================================  ======================================

A margin with at least one A term is printed as resting on assumed figures
and marked A in the closing summary. The terms of each interface are listed
below.

=================  ==========================================================================
Interface          Terms of the margins
=================  ==========================================================================
Camera             PCLK low or high time from the duty cycle (A) and the period (C), sensor
                   output delay and board (A), input window at the balls (A)
SDRAM              phase and period (P), clock to pin and pad buffer to the register (T),
                   CAS latency and ``READ_CAPTURE`` (H), board, SDRAM, skew and PLL phase
                   error (A). The check also prints the phase range in which every margin
                   is positive.
RGMII transmit     period (P), latest routed arrival at an ODDRX1F data input (R), ODDRX1F
                   data setup and skew (A), and at the PHY the accepted skew, the data sheet
                   output window and the board (A)
RGMII receive      PHY window and board (A), less the data sheet's centred window (A), or
                   without input delay the input register window (A) moved by the database
                   difference between IDDRX1F and IREG (T)
Video out          duty cycle (A) and period (C), clock to pin of data and vid_pclk (T),
                   skew, board and transmitter (A)
I2C and MDIO       ticks of a bit at the ``sys_clk`` period (H), routed times to and from
                   the balls with the pad buffer (R), limits of the standard (S),
                   synchronizer stages and command gap (D), flip-flop setup and hold (T),
                   traces and skew (A)
=================  ==========================================================================

4.4 Failures
------------

A margin at or below zero fails the check after all margins are printed,
with one FAIL line each. A file, section, entry, figure, pin, cell or clock
that cannot be read or found, a structure other than that of section 4.2,
or an input delay without a known window stops the check before any margin
is printed. A crash stops it too. The exit codes are listed below.

====  ==============================================================
Code  Meaning
====  ==============================================================
0     every margin of every interface is above zero
1     at least one margin is at or below zero
2     the check stopped and decided nothing
====  ==============================================================

The self-test (``make io-test``, a CI stage) runs the 18 cases of
``tests/cases/io``. Each is a small routed design in the form that nextpnr
writes, generated by ``make_cases.py`` in that folder, and must end with the
result and print the lines that its ``case.txt`` names. The self-test fails
when a case is missing or ends otherwise. The cases are listed below.

===========================  ======  ==========================================================
Case                         Result  Input
===========================  ======  ==========================================================
good                         pass    one ball of each kind, phase 3.4 ns, committed tables
rgmii_receive_centered       pass    receive ball behind 39 steps, margins 0.630 ns
sdram_read_setup             fail    phase 4.2 ns, read setup -0.293 ns
rgmii_receive_hold           fail    receive ball without input delay, hold -1.780 ns
i2c_bus_free                 fail    bus free time of standard mode, margin -2312.597 ns
rgmii_receive_delay_unknown  error   receive ball with 20 delay steps, no known window
output_delay                 error   vid_de through the output delay
camera_register_in_fabric    error   cam0_data[2] sampled by a fabric flip-flop
clock_from_other_pin         error   camera registers clocked from clk_vid
clock_leaf_unreached         error   camera clock routing misses one input register
clock_not_routed             error   global net of ``sys_clk`` without routing
pll_reference_in_fabric      error   clk_25m through a LUT to the PLL
pin_missing                  error   pin table ball absent from the routed design
pin_without_rule             error   pin table ball with no role
io_type_mismatch             error   I/O type of the pin table differs from the routed ball
arrival_missing              error   no routed arrival at the enable of cam0_scl
budget_figure_missing        error   budget table without the SDRAM access time
report_entry_unparsed        error   report entry without its [min, max] delay
===========================  ======  ==========================================================

``python3 tools/io_timing.py --self-test`` ended with 18 of 18 cases as
expected on the tools of 67fcb76.

4.5 Results
-----------

The check was run on variant A seed 4 and variant B seeds 2 and 3 of commit
62d21fe (``make -f flow/flow.mk VARIANT=... SEED=... io-check``), each
placed with the committed shell lock, and ended with code 0 on each. The
routed figures, the PLL phase and the margins of each interface are given in
its timing document, as listed below.

=================  ==========================  =======
Interface          Document                    Section
=================  ==========================  =======
Camera 0 and 1     Camera Input Timing         5
SDRAM              SDRAM Interface Timing      9
RGMII and MDIO     Ethernet Interface Timing   7
Video out          Video Output Timing         5
I2C, three ports   I2C Port Timing             4
=================  ==========================  =======

4.6 Limits
----------

Every device figure that the database lacks is assumed and has not been
checked against a copy of the data sheet, and the parts and board of the
budget table are not chosen. The clock skew is the data sheet's bound for
any two leaves of the device. nextpnr gives each routed arc one delay, so
the spread of a routed time comes from the corner figures of the cells and
pad buffers only. The database gives one pad buffer delay for each I/O type
whatever the drive and slew, and the slow-slew I2C and MDIO balls take it.
The I2C and MDIO margins between two outputs charge no skew between their
launching registers, which is at most 0.462 ns against margins above 80 ns.
The check does not judge the fabric paths into the other I/O registers,
which are left to nextpnr's own timing of their clock.

5 Netlist and Four-State Runs
=============================

The RTL runs of section 2 are two-state and use the inferred memories of the
RTL. Three further checks cover what they cannot see: the top-level
testbench on the synthesized netlist, a four-state run of the whole design
from power-up through a reset of every domain, and a written-flag shadow of
the fitter and Ethernet registers that have no reset.

5.1 Netlist Smoke Test
----------------------

The netlist of each small geometry is synthesized by the flow's own
synthesis command (the ``netlist`` target of ``flow/flow.mk``), which reads
the RTL and runs ``synth_ecp5 -top mtd_top -nowidelut`` exactly as for A and
B, and the resulting netlist is written as Verilog without any further pass.
S stands for variant A (one channel, R = 16, eight lanes) and T for variant
B (two channels, R = 12, three lanes). The full-size netlists are not
simulated, because one frame of A at gate level takes longer than the whole
S scenario.

The netlist runs under Verilator in the top-level testbench with the cell
models listed below.

=========================================  ================================================
Cells                                      Model
=========================================  ================================================
LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4,  Yosys ECP5 cell library, copied at build time
TRELLIS_IO, PFUMX, L6MUX21                 with its included files
$_TBUF_ (open-drain outputs of the shell)  Yosys internal cell library
DP16KD, MULT18X18D, IDDRX1F, ODDRX1F,      ``tb/models/ecp5_cells.v``, because Yosys
DELAYG                                     declares these as black boxes only
EHXPLLL, DCCA                              ``tb/models/ecp5_sim.v``, as in the RTL runs
=========================================  ================================================

Two changes are made to the copy of the Yosys library. The black box of
DP16KD is removed, so the project's model takes its place, and the test of
TRELLIS_IO for a floating T input is replaced by T itself, because a
two-state simulator cannot evaluate it. The block RAM model covers the data
widths of 1 to 36 bits, the output register (REGMODE OUTREG), the three
write modes and both reset modes, and stops the elaboration on any setting
that it does not model. Its own checks run as ``make -f tb/tb.mk
tb-cells`` and catch a planted fault that ignores the output register
(``tb-cells-fault``). The multiplier model covers the input, pipeline and
output registers with their clock, enable and reset selections, which the
fitter's multipliers use, and stops the elaboration on the bypass mode. Its
checks fail when the output register is bypassed. The input delay is left out, as in the RTL
runs, where the SDRAM clock lag of the PLL model stands for the board and
cell delays.

Synthesis keeps a name only for some nets. ``tools/netlist_tb.py`` rewrites
every probe of ``tb/top/tb_top.sv`` onto a name that the netlist still has,
bit by bit, using all names that the net carried in the flattened RTL of the
same read. The pair, fit and motion probes lose their names, so they are
tied to zero and listed in the wrapper, and the harness, built with
``TB_NETLIST``, compares the detection datagrams at the RGMII pins with the
model instead: flags, k_e, box count, every box, pair count, inliers and
the six affine parameters of every frame. The stream, reset, toggle and
counter probes must be found whole, or the build fails. The statistics
probes are bound to RTL modules and are not used.

The scenario is ``basic_drift`` (seven frames, drifting camera clocks,
SDRAM back-pressure, ``seg_distance`` 2). ``make -f tb/tb.mk tb-netlist``
runs it on S and T. ``make -f tb/tb.mk tb-netlist-fault`` removes the output
register from every block RAM that has one (``setparam`` on the netlist, as
a mapping fault would), builds S again and must see the run fail with
failed checks.

5.2 Four-State Run
------------------

``make -f tb/tb.mk tb-fourstate`` runs the RTL of S and T under Icarus with
``tb/fourstate/tb_fourstate.v``. The run holds the board reset for 1 us,
waits 250 us for the SDRAM initialization and then resets each domain
alone by a write of ``domain_reset`` over RGMII, in the order cam0, cam1
(T only), pix, fit, eth_rx, vid and sys (bit 8), with a read of ``id``
after each reset has ended. After the system reset it waits 220 us more
for the SDRAM initialization that the reset starts. The cameras send short
frames of 12 rows from the start, which each capture flags bad, so the
matcher sees lines while no frame reaches the fitter or the segmenter.

The checked signals are every output of ``mtd_top``, the open-drain ones
with their pull-ups, and every net or register of the elaborated design
whose last name part holds valid, ready, enable, request, requests or state
as a whole word, except names that end in a payload word (address, data,
word, value, tag, count, index, time, map, mask, bits). The list is written
by ``tools/fourstate_checks.py`` from the names that Icarus gives the
design, so it follows the RTL, and it is kept in
``build/fourstate/<variant>/checks.txt``. A net seen at several levels of
the hierarchy is checked once. Record fields that carry such a name, such
as the fit flag that the segmenter copies into the datagram header, are
left out by ``tests/cases/fourstate/payload.txt``, one pattern with its
reason a line, and a pattern that matches nothing stops the run.

Every listed signal is checked at each of its changes from the moment every
domain has left its power-up reset to the end of the run, which includes
each later reset and the time after it, and any X or Z bit fails the run.
A reset that does not assert or does not end also fails it.
``make -f tb/tb.mk tb-fourstate-fault`` plants a fault that keeps the ARP
request flag of the Ethernet receiver out of its reset, which the run must
catch. A fault on a state register that the next clock decodes through a
default branch would not do, because that branch turns an unknown state
into a known one at once in simulation.

5.3 Fitter Registers without Reset
----------------------------------

Several fitter registers have no reset, because every read of them is
qualified by a state or a flag that only follows a write. The fitter
testbench instantiates ``tb/fitter/tb_fitter_written.v`` beside each fitter.
It keeps a flag per register that the register's write sets and checks the
flag at every qualified read, listed below. The testbench fails when a read
comes before the first write.

==================================  ====================================  =========================================
Register                            Written                               Read
==================================  ====================================  =========================================
more_passes                         every clock                           LOAD, COMPARE_LAST
limit, limit_bit                    START                                 INIT, scoring in any lane
sample_count                        INIT, LOAD                            FETCH_WAIT
next_hypothesis (each lane)         solver result for the lane            LOAD of the lane
current_hypothesis (each lane)      load strobe of the lane               COMPARE of the lane
best_index, best_inliers, best_map  taken                                 RESULT and REFIT_LOAD with best_valid
best_score                          START                                 compare with best_valid
result_motion                       START                                 result_valid
refit map                           refit done with success               RESULT with best_valid and refit success
lane operands (each lane)           load of the lane                      scoring in the lane
lane score and inliers              LOAD                                  scoring in the lane, COMPARE of the lane
==================================  ====================================  =========================================

A flag is never cleared, because a reset leaves a stored value known. The
pair pipeline, the compare and taken copies and the sampler's product
registers are written every clock and are not listed. The registers inside
the solver and the refit are not covered. ``make -f tb/tb.mk
tb-fitter-written-fault`` drops the load of lane 0, so the first compare
reads a copy that was never written, and the testbench must fail.

5.4 Ethernet Registers without Reset
------------------------------------

Several registers of the Ethernet receiver and transmitter have no reset,
because every read of them is qualified by a flag or a state that keeps its
reset and only follows a write. The Ethernet testbench keeps a written flag
per register in ``tb/ethernet/tb_ethernet_top.v``, set by the register's
write enable, and checks the flag at every qualified read, as listed below.
The testbench fails when a read comes before the first write.

=================================  ==================================  =====================================
Register                           Written                             Read
=================================  ==================================  =====================================
window (receiver)                  every popped entry, flagged after   field checks and loads, payload word
                                   six                                 ends
ip_sum                             frame start                         fold at byte 35
ip_sum_folded                      byte 35                             check at byte 36
reply_mac, reply_ip, reply_port    bytes 11, 29 and 35 of a frame      reply_valid
                                   that may carry a request
sequence_number                    count word of such a frame          EXEC_WRITE_SEQ
arp_mac, arp_ip                    bytes 27 and 31 of a frame that     arp_valid
                                   may carry an ARP request
crc (transmitter)                  preamble                            FCS bytes
a_fcs_index                        FCS                                 FCS bytes
payload_word                       last header byte, word end          PAYLOAD
read_index                         IDLE                                last header byte, word end
word_index, word_last              last header byte, LENGTH            word end
=================================  ==================================  =====================================

The receiver's popped entry, word address, word value and sum operand are
written every clock and are not listed. A flag is never cleared, because a
reset leaves a stored value known. ``make -f tb/ethernet/ethernet.mk
written-fault`` moves the fold of the header sum from byte 35 to byte 36,
where its check reads it, so the first check reads a fold that was never
written, and the testbench must fail.

5.5 Placement and Run Times
---------------------------

The CI total must stay at or under 20 minutes, and the last CI run from a
fresh clone took 19.4 minutes. The times below come from the runs of the
netlist smoke test record (sections 2 to 4), made at 519ed58 with the make
targets named there on a machine shared with other runs, and they decide
where each check runs.

=========================  ===========================================  ==============
Check                      Time                                         Where
=========================  ===========================================  ==============
tb-netlist, S              synthesis 3.8 min, build 12 to 14 min,        ``make full``
                           run 16 min for 15.2 ms simulated
tb-netlist, T              synthesis 6.5 min, build 24 min, run 26 min   ``make full``
                           for 16.2 ms simulated
tb-fourstate, S and T      200 s and 313 s, 8.7 min with both builds    ``make full``
tb-cells                   about 2 s                                    CI stage
tb-fitter with the shadow  61 s warm for S and T, 62 s without it       CI stage, as
                                                                        before
=========================  ===========================================  ==============

The planted faults of these checks (``tb-netlist-fault``,
``tb-fourstate-fault``, ``tb-fitter-written-fault``, ``tb-cells-fault`` and
the ``written-fault`` target of ``tb/ethernet/ethernet.mk``) run by hand, as
the faults of the other unit testbenches do.

5.6 Limits
----------

The full-size netlists of A and B are not simulated, and S and T stand for
them. The netlist run compares the datagrams at the pins, not the pair
sets, fits and motion records. The netlist is simulated without delays, so
it checks the function of the synthesized logic and of the cell modes and
not its timing, and the input delay cells are wires.

The four-state run sends short frames only, so no frame reaches the fitter
or the segmenter. A state register whose decoder has a default branch is
made known by that branch at its first clock in simulation, so an unknown
value of such a register after reset can pass unseen. The written-flag
shadow leaves out the registers inside the solver and the refit, and it
follows the write enables of the RTL, so a write that the RTL loses
altogether is not seen by it. The Ethernet shadow flags the window after six
popped entries and not byte by byte.

6 Scenario Files of the Top-Level Testbench
===========================================

A scenario of the top-level testbench (section 2.2) is a text file with the
extension ``.scn`` in ``tests/cases/top``. The testbench reads it, builds the
camera frames, register writes, faults and scripts that it names, runs the
design and then makes the checks of section 6.6 together with those that the
file asks for. ``make -f tb/top/top.mk top-scenario-<build>-<name>`` runs one
file on build S, T, A or B, and the lists in ``tb/top/top.mk`` name the files
of CI and of the slow runs.

6.1 Format
----------

Each line holds one directive, a keyword followed by its arguments, separated
by blanks. Text after ``#`` is a comment, and blank lines are ignored. A line
that begins with build letters and a colon, such as ``T:`` or ``S,T:``,
applies only to the builds named, and the other builds skip it. Numbers are
decimal, or hexadecimal with the prefix ``0x``. A channel is 0 or 1, and most
directives refuse a channel that the build does not have. Camera frames are
counted from 0 for each camera, rows are the active rows of a frame from 0,
and row -1 stands for the frame's VSYNC. A register is named as in the
register tables of the interface document, with the channel in front for a
channel register (``0.seg_threshold``). The operations of a script also take
a byte address.

Most directives are checked when the file is read, and a line that is not
understood fails the run with its file name and line before the simulation
starts. The steps of a script and the actions ``write``, ``geometry``,
``seed_zero`` and ``reset`` are checked when they are reached, and a wrong
one fails there.

The units of the arguments are listed below.

==========================================  ======================================
Argument                                    Unit
==========================================  ======================================
``timeout_ms``                              milliseconds of simulated time
``drain``                                   camera frame periods
``camera`` ``ppm`` and ``wander``           parts per million
``camera`` ``hblank``                       camera clocks
``camera`` ``vback`` and ``vfront``         lines
``vsync_lead`` lead and length              camera clocks
``camera_rate``                             MHz
``clock_stop``, ``sync_stop`` durations     microseconds
``reset`` hold                              microseconds
``reset_at`` and ``reset_in_burst``         nanoseconds
``wait_us`` and ``poll`` time-out           microseconds
==========================================  ======================================

6.2 Run Settings
----------------

The directives that set up the run are listed below. Every one of them may
be left out, except ``sequence`` for each channel that is not idle.

============================  ===============================================================
Directive and arguments       Meaning
============================  ===============================================================
``seed`` n                    seed of the testbench's random choices, of the camera models
                              and of ``random_init``, 1 by default
``frames`` n                  frames that each camera sends, 8 by default
``drain`` n                   time after the last camera frame in which every good frame
                              must have its list, 2 by default
``timeout_ms`` t              simulated time from the start of the run by which the cameras
                              must have sent every frame, in place of the time derived from
                              the frame count
``sequence`` c file...        sequence files (section 1.2) whose frames camera c sends in
                              turn, taken from the centre of each generated frame and
                              repeated when the camera sends more frames than they hold
``idle`` c                    camera c sends nothing and its clock stands still. Channel 1
                              of S and A is always idle.
``camera`` c name value...    clock offset (``ppm``, 90 for camera 0 and -70 for camera 1),
                              amplitude of its sinusoidal wander (``wander``, 25 and 40),
                              horizontal blanking (``hblank``) and vertical porches
                              (``vback``, ``vfront``) of camera c
``vsync_lead`` c f last l n   frames f to last of camera c have a VSYNC of n clocks in place
                              of the VSYNC lines, which rises l clocks before the first pixel
                              of row 0, in the clock of that pixel for l = 0
``register`` name value       written before the cameras start
``random_init``               the registers of the design start from random values instead
                              of zero
``statistics``                latency, SDRAM, overfetch, FIFO and video figures of section 2.4
============================  ===============================================================

6.3 Camera Faults and Actions at Camera Positions
-------------------------------------------------

A fault changes what a camera sends in one frame. Each line, frame and stop
fault, except the later frames of a bad run, must be flagged in a status
datagram within two frame periods of the fault and cleared in a later one.
After a stop, no frame may have a list before the first whole frame, and the
first two whole frames may not be segmented. The faults are listed below.

==================================  ==========================================================
Directive and arguments             Camera c in frame f
==================================  ==========================================================
``short_line`` c f row pixels       sends that row with the given number of pixels
``long_line`` c f row pixels        as ``short_line``
``short_frame`` c f rows [gap]      ends the frame after the given rows, and sends the next
                                    VSYNC after gap lines, 2 by default
``extra_lines`` c f rows            sends the given rows more after the last row
``clock_stop`` c f row us           stops its clock after the last pixel of the row for the
                                    given time
``sync_stop`` c f row us            stops its syncs and pixels after the row for the given
                                    time, with the clock running
``quick_start`` c f clocks          starts the frame right after the last line of frame f - 1,
                                    with no front porch, a VSYNC of the given clocks and no back
                                    porch, and checks that the first good frame after a frame
                                    cut by a reset is sent without pairs, fit or segmentation
``camera_rate`` c f MHz             runs its clock at the given frequency from the frame's VSYNC
                                    on, and checks that no whole frame sent more than 1 percent
                                    off 74.25 MHz is kept
``bad_run`` c f last                sends a long line at row 20 in frames f to last, and checks
                                    that no write burst reaches the SDRAM slot of the newest good
                                    frame before the run until the next good frame has ended,
                                    with ``check_bursts``
==================================  ==========================================================

An action is taken when camera c has sent the given row of frame f, or at
its VSYNC for row -1. The actions are listed below.

=========================================  ===================================================
Directive and arguments                    Action
=========================================  ===================================================
``write`` c f row name value...            one request with the writes given as name and
                                           value pairs
``geometry`` c f row width height          writes ``cam_width`` and ``cam_height`` of channel
                                           c, and checks which frames are kept under each
                                           geometry and that no width is taken torn or early
``seed_zero`` c f row tag                  writes ``fit_seed`` of channel c so that the
                                           sampler state of the frame with that tag mixes to
                                           zero, and checks that the frame has a valid fit
``random_writes`` c f per_frame            from frame f on, writes per_frame core registers
                                           of channel c a frame at random rows, with random
                                           values, until each of the 14 is written once
``reset`` domain c f row parity hold       brings the crossing toggle of the domain to the
                                           given parity, writes ``domain_reset`` with a write
                                           into the domain still crossing, writes zero to it
                                           after hold unless the register's own limit ends
                                           the reset first, and accesses the domain in its
                                           first clock after the reset (section 2.7). The
                                           domain is one of cam0, cam1, pix, fit, eth_rx, vid
                                           and sys. An eth_rx reset is ended in the same
                                           request, and a system reset is a pulse.
``reset_at`` domain c f ns [hold]          a reset of cam0, cam1, pix or fit whose raw reset
                                           asserts the given time after the last pixel of the
                                           frame at the pins, before it when negative, held
                                           for hold nanoseconds
``reset_in_burst`` domain c f ns           as ``reset_at``, counted from the start of the
                                           frame's last SDRAM write burst
``reset_first_cycle`` c f attempts         short fit resets on every second frame from f,
                                           each aimed at the pair buffer's first clock (section
                                           2.7)
=========================================  ===================================================

6.4 Bus Targets and Checks of a Scenario
----------------------------------------

The directives listed below attach a bus target to the design or add a check
to the end of the run.

===================================  ==============================================================
Directive and arguments              Meaning
===================================  ==============================================================
``i2c_target`` port address wide     I2C target on port 0 (camera 0), 1 (camera 1) or 2 (video
                                     transmitter) at the 7-bit address, with register addresses of
                                     two bytes when wide is 1
``mdio_phy`` address                 clause 22 PHY at that PHY address
``check_pan`` c                      every frame pair inside one pan of channel c has a valid fit
                                     within 0.5 pixel of the generator's truth over the frame
``expect_backpressure``              the SDRAM held back a segmenter read at least once
``expect_no_loss`` c                 no status datagram sent before a frame period after the last
                                     VSYNC of camera c reports channel c lost, a loss cause or a bad
                                     frame
``expect_seed`` c tag seed           the frame of channel c with that tag took the seed and has a
                                     valid fit
``check_bursts``                     every SDRAM write burst is whole and holds 64 pixels of a
                                     camera row
``video_check`` c f count            the given number of video frames that start after the VSYNC
                                     of camera frame f equal a picture that the video rules give
                                     (section 2.3)
===================================  ==============================================================

6.5 Register Scripts
--------------------

A script is a block of steps from ``script name when`` to ``end``. It starts
at boot (after the power-up reset, before the testbench's own register
writes), at start (after the SDRAM has been initialized and before the
cameras start), ``after`` another script when that one is done, or at a
camera position given as c f row. The run waits for the boot and start
scripts before it goes on. Steps run in order, and a step that sends a
request waits for its reply.

Consecutive ``read`` and ``write`` lines go out as one register request of up
to 16 operations, and ``send`` or any other step ends the request. The reply
must carry the request's sequence number and operation count, each
operation's code and address, the expected status (0 unless ``status`` is
given) and, for a write, the value sent. The options of an operation line
are listed below.

=================  ===========================================================================
Option             Meaning
=================  ===========================================================================
``expect`` v       the data read equals v, under ``mask`` when it is given
``mask`` m         the bits compared by ``expect``, ``nonzero`` and ``delta``
``nonzero``        a bit of the mask is set in the data read
``delta`` d        the data read minus the last read of that address in the script equals d
``increase``       the data read differs from the last read of that address in the script
``status`` s       the reply status of the operation is s
``lost``           on a write, the request may get no reply, as at a reset of the system
                   domain, and the script goes on after 2 us
``junk``           on a write, a frame to another UDP port follows the request at the
                   shortest gap
``dropped``        the request must get no reply within 100 us, and the script goes on then
=================  ===========================================================================

Requests go to the detector's MAC address, IP address and register port as
the testbench knows them, which are the reset values until a ``reply_from``
step changes them. Every datagram that the design sends must come from that
address. The other steps are listed below.

============================================  ==============================================================
Step                                          Action
============================================  ==============================================================
``send``                                      ends the request that is being gathered
``send_to`` mac ip port                       the script's later requests go to that MAC address, IP address
                                              and UDP port. ``send_to detector`` returns to the detector's
                                              address.
``reply_from`` mac ip port                    the reply to the script's next request must leave from that
                                              source, which the testbench then takes as the detector's
                                              address. Until that reply, each source field of other
                                              datagrams may hold its old or its new value.
``wait_us`` t                                 waits the given time
``note`` text                                 prints the text in the log
``poll`` register mask value t                reads the register until its bits under the mask equal the
                                              value, and fails after the time-out
``bad_fcs``                                   sends one request with a wrong FCS, which must get no reply
``bad_preamble``                              sends one request with a wrong preamble byte, which must get
                                              no reply
``rx_error``                                  sends one request with RX_ER in byte 30, which must get no
                                              reply
``bad_request`` field                         sends one request with a wrong magic, type, version, count or
                                              operation code, which must get no reply
``arp_request`` [ip]                          sends an ARP request for the IP address, the detector's by
                                              default. A reply is expected only for the detector's address,
                                              and its fields and FCS are checked.
``i2c_set`` port register byte                sets a register of the I2C target
``i2c_expect`` port register byte             the I2C target's register holds the byte, or was never
                                              written for ``none``
``i2c_last`` port kind address register data  the last transaction on the port was a whole write or read,
                                              or an address without acknowledge for kind ``nack``
``i2c_released`` port                         the last reset of the port's owner met a transaction and
                                              released SCL and SDA within one system clock
``i2c_reset_on`` port read_bit b              writes the reset of the port's owner, the camera domain of
                                              port 0 or 1 or the system domain for port 2, when its target
                                              starts to drive bit b of a read byte, and checks at the raw
                                              reset that the target still drives that bit. The script goes on
                                              with the reply, or 2 us later after a system reset.
``i2c_reset_on`` port ack n                   as above, when the target starts to acknowledge byte n of the
                                              transaction, 0 being the address byte
``i2c_idle`` port                             the target is idle and releases SDA, and SCL and SDA are high
``cam_pins`` c value                          RESET_N, PWDN and FSIN of camera c equal bits 0, 1 and 2 of the
                                              value
``mdio_set`` register value                   sets a register of the PHY
``mdio_expect`` register value                the PHY register holds the value, or was never written for
                                              ``none``
``mdio_last`` kind phy register data          the last MDIO frame was that read or write
``mdio_idle``                                 MDC is low and MDIO is released
============================================  ==============================================================

6.6 Checks of Every Run and the Verdict
---------------------------------------

The checks that every run makes, whatever its file asks for, are summarized
below.

* Every frame at the RGMII pins has a good preamble, FCS, IPv4 header,
  lengths and padding, an IPv4 identification one above the last except
  across a system reset, an inter-frame gap of at least 12 bytes and no
  TX_ER. It comes from the detector's address, and it goes to the host's
  request address for a reply or to the host address written for a
  detection or status datagram.
* Every request is answered within 400 us, unless it is ``lost`` or
  ``dropped``.
* The pair set, fit, motion maps and list of every frame equal the records
  of the bit-exact model, run on the same frames with the configuration that
  the frame took. Each frame has at most one detection datagram, and a bad
  frame has none.
* Every whole camera frame is kept as a good frame, unless a fault, a reset,
  a geometry change or an out-of-range camera clock excuses it.
* Every list leaves within 50 ms of its frame's last pixel at the camera
  pins, and its time field is within 8 us of the frame's end on the design's
  microsecond count.
* Periodic status datagrams are never closer than ``status_period`` less
  2 us, and the configuration generation and first frame tag that they
  report agree with the frames.
* The behavioural SDRAM reports no violation, the I2C and MDIO buses with a
  target keep their framing and clock periods, the video output has lines
  of the right timing, and no RTL check prints an error after the power-up
  reset.
* Every script has started and ended, every ARP request for the detector's
  address has been answered, and each phase of the run ends within its time
  limit, which a watchdog reports otherwise.

Each check that holds adds one to the pass count, and each one that fails
prints a line that begins with ``FAIL:``. The run ends with the line ``N
passed, N failed`` and exits with 0 only when no check failed. A run that
made no check fails. ``tb/top/run_scenario.sh`` writes ``PASS`` for a run
that exited with 0 and printed the closing line, and ``FAIL`` for every
other end, a crash or a missing closing line included. ``top-run-<build>``
fails when any of its scenarios does not pass.

6.7 Example
-----------

The lines below are taken from ``register_access_rules.scn``, with ``...``
in place of the lines left out. The boot script ``rules`` rewrites the
detector's MAC address, IP address and register port in one request and
expects the reply from the new values (interface document, section 4.2). It
then checks that a request to the old IP address is dropped, that one to the
new address is answered, and that the dropped request was counted nowhere.

::

   seed            41
   frames          3

   sequence        0 top_ground
   T,B: sequence   1 top_ground_b

   script rules boot
   ...
   read  requests_dropped
   read  rx_overruns
   read  rx_frame_errors
   send
   reply_from 0x020A4E4D0007 0xC0A80A07 0x138A
   write local_mac_low 0x4E4D0007
   write local_ip 0xC0A80A07
   write ports 0x1388138A
   ...
   send_to 0x020A4E4D0007 0xC0A80A02 0x138A
   read  scratch                   dropped
   ...
   send_to 0x020A4E4D0007 0xC0A80A07 0x138A
   read  scratch                   expect 0x01234567
   read  requests_dropped          delta 0
   read  rx_overruns               delta 0
   read  rx_frame_errors           delta 0
   ...
   end
