.. ---------------------------------------------------------------------------
.. design_review.rst   review findings, fixes and covering tests
.. ---------------------------------------------------------------------------

==========================================
nuoro-mtd Design Review
==========================================

1 Findings
==========

The plan of the detector was reviewed before design work by reading it against
the requirements and working concrete cases through it. A second review of
the plan added the cases R15 to R18. Each fault that was shown is listed below
with its severity, the fix that the specification carries and the test or
run that covers it. Whether each test passes is given in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A pan of exactly R puts every tile's best on the outer ring of a
       tile of pitch 2R + 9, where the border rule rejects it and the
       parabola lacks a neighbour. N falls to zero and the fit is invalid.
     - critical
     - Tile pitch 2R + 11, search to R + 1, accept offsets up to R
       (specification 4.1).
     - Model test ``matcher_pan_at_range`` (x, y and diagonal) and
       ``matcher_pan_beyond_range``. Matcher unit testbench pans of exactly
       R. Top-level scenario ``pan_limit``.
   * - R2
     - The camera clock stops after line 300 and returns 25 ms later inside
       the next frame. The counters resume at line 301 and a spliced frame
       passes as whole.
     - critical
     - Abort carrying the camera frame number, taken only by that frame.
       Good mark only for exact geometry (specification 9.1).
     - Camera unit testbench clock-stop recipe. Top-level scenario
       ``camera_stop_line300``.
   * - R3
     - A uniform 12-pixel mover at 1 to 3 pixels a frame leaves strips that a
       large median erases, and faster movers leave two boxes.
     - critical
     - Reference distance k from 1 to 4 with composed motion, median and
       dilation windows of 3, 5 or 7 with a vote count, boxes shrunk by the
       dilation radius (specification 5.7, 6.3).
     - Model test ``mover_speeds``. Quality runs in the run record on the
       wide dilation defaults.
   * - R4
     - A reset of one domain during an outstanding register write leaves the
       toggle handshake out of step, so a write is lost or replayed.
     - major
     - Both sides of every crossing reset from the OR of both raw resets
       (specification 3.2).
     - Pair buffer unit testbench resets of each side at each parity.
       Top-level scenarios ``reset_<domain>``.
   * - R5
     - The sensor stops its syncs with the clock running, and the loss is
       reported 75 ms later, after two frame periods.
     - major
     - Line time-out of four line periods and a status datagram on every
       change of loss state (specification 9.2).
     - Top-level scenario ``sync_stop_phases``. Full-length run
       ``full_b_camera_stop``.
   * - R6
     - A lattice of 5 x 5 changed blocks every 8 pixels gives 32,400
       components, and a labeller without recycling runs out of labels.
     - major
     - Label recycling, table of L labels, defined list order and overflow
       rule shared by model and RTL (specification 6.4, 6.5).
     - Model tests ``lattice`` and ``comb``. Segmenter back-end unit
       testbench with the 5 x 5 lattice, combs and a 32-label table.
   * - R7
     - A register write during segmentation takes effect at a row set by
       arbitration, so the list differs from the model's.
     - major
     - Configuration snapshot at each start of frame, carried with the frame
       (specification 8.2).
     - Matcher unit testbench snapshot checks. Top-level scenario
       ``register_write_random``.
   * - R8
     - Nothing in CI notices a pin moved to another legal ball, a divided
       FREQUENCY or a changed speed grade.
     - major
     - Constraint check against the pin table, the I/O database, the clock
       table and the flow command table.
     - ``tools/test_check_constraints.py`` with its 55 bad cases, and the
       planted faults F1 and F2.
   * - R9
     - The LUT table copied the requirements' unit estimates, while one SAD
       unit a channel gives far smaller matchers.
     - major
     - Figures derived from the architecture and replaced by synthesis
       (specification 12.4).
     - Synthesis and place-and-route records in ``runs/``.
   * - R10
     - Video locked the newest frame, so a box was drawn up to 32 pixels away
       from its mover during a pan.
     - minor
     - Video takes the frame named by the newest list with all its boxes at
       one video start of frame (specification 11.3).
     - tb-video compares every pixel of each video frame with the frame and
       boxes of the list chosen for it, also for lists that arrive at the
       video start of frame. Top-level scenario ``video_picture`` captures
       the video pins and compares the picture and up to 64 box outlines
       with the frame and list received on Ethernet.
   * - R11
     - The parabola needs the score one candidate row above a new best, which
       was not stored.
     - minor
     - A score line in each matcher (specification 4.3).
     - Model test ``matcher_last_row_parabola``.
   * - R12
     - 32-pixel warp segments cost a row change each, and the segmentation
       mix needs more cycles than the SDRAM has.
     - minor
     - 64-pixel, 16-word bursts through a strip cache (specification 6.1,
       7.2).
     - Segmenter front-end unit testbench overfetch figures and SDRAM unit
       testbench efficiency. Full-length runs ``full_a12`` and ``full_b12``
       report SDRAM traffic, efficiency and overfetch.
   * - R13
     - The xorshift sampler sticks at zero when seed, channel and frame mix to
       zero.
     - minor
     - A zero state is replaced by 0x9E3779B9 (specification 5.2).
     - Model tests ``sampler_seed_zero_is_never_zero`` and
       ``sampler_seed_mixes_to_zero``. Fitter unit testbench seed 0 on
       channels 0 and 1. Top-level scenario ``seed_zero``.
   * - R14
     - Camera geometry sampled at start of frame without a handshake can be
       taken half old and half new.
     - minor
     - Geometry crosses as one held block taken at VSYNC (specification 10).
     - Camera unit testbench geometry recipe. Top-level scenario
       ``geometry_change``.
   * - R15
     - A 12-pixel mover at 5 pixels a frame with k = 4 marks both its new
       place and the place it left, 8 pixels apart, so a false box leaves
       with every true one.
     - major
     - A second reference at distance 2k, and a pixel is changed only when
       it differs from both (specification 6.2). Traffic, slots and latency
       recomputed (specification 7.1, 12).
     - Model test ``mover_second_reference``.
   * - R16
     - A gray pointer bounded only by the destination period can arrive with
       bit skew above one source period and be sampled as a count that was
       never written.
     - major
     - The crossing check bounds the skew between the bits of every gray
       pointer to less than one source period, and the arrival to one
       destination period (specification 1.2).
     - ``tools/check_crossings.py`` on the routed design.
   * - R17
     - One invalid fit enters the composed motion of later frames that are
       reported valid, and their warps are off across the frame.
     - major
     - The distance is limited by the consecutive valid fits ending at the
       frame (specification 5.7).
     - Model tests ``channel_invalid_fit_in_middle`` and
       ``channel_bad_frame_breaks_chain``. Motion unit testbench.
   * - R18
     - A short frame is followed two lines later by a whole frame. The loss
       flag returns after the new frame has started and discards it.
     - major
     - Short frames are ended in the camera domain, and an abort applies
       only to the frame whose number it carries (specification 9.1).
     - Camera unit testbench short-frame recipe. Top-level scenario
       ``short_frame_then_whole``.

2 Review of the Reset Branches
==============================

The change that put a reset branch between each system, pixel and fit
synchronizer and its unit stages was reviewed from its plan and its RTL, the
crossing check and its cases. The review found no fault in the RTL. Each
risk and note that calls for a test is listed below with the test that
covers it or the state of that test.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Case
     - Severity
     - Fix
     - Test or run
   * - B1
     - The branches take no region, and the regions of the channel cores
       span the die, so a branch can still lie far from its stages.
     - risk
     - Each shell branch takes the region of its stages by the name prefix
       ``shell.reset_branch_<region>_``. The core branches stay in their
       channel regions. The cameras take no region, because in the camera
       regions their reset and crossing registers stopped the legalisers
       (Floorplan, section 5.1).
     - Branch and stage arrivals of the crossing check on the routed runs
       of ``runs/pnr_sixth.rst``.
   * - B2
     - The check compares stage depths within one synchronizer only. A
       pixel-side fit synchronizer left at depth 1 beside the pixel
       synchronizer at depth 2 would pass, and the pair buffer would leave
       reset a clock before the matcher.
     - risk
     - Closed. The crossing check counts every stage from its raw resets
       and fails two stages of one clock that one raw reset reaches at
       different depths. The camera-port I2C masters, released by unit
       reset synchronizers (X51) at depth 2, are the one exception
       (crossing document, sections 1.1 and 4.2).
     - Crossing-check cases ``reset_depths_across_synchronizers`` (two clk_b
       synchronizers with stages 1 and 2 below them),
       ``unit_synchronizer_unlisted`` and
       ``unit_synchronizer_without_raw_reset``, each failing as it must. The
       check passes on A seed 2 of set 6 and B seed 1 of set 7 of the sixth
       place and route, every system, pixel and fit stage at depth 4 and
       every video, receive and camera stage at 3 (run record "Reset Depth
       and Tree Rules of the Crossing Check", section 3).
   * - B3
     - A domain synchronizer with no stage is not checked for direct unit
       loads, so a camera or Ethernet synchronizer rewired to its unit would
       pass.
     - risk
     - Closed. Rows X1 to X9 are listed as domain reset synchronizers. The
       check fails one that feeds no branch or stage or that reaches any
       other load, and a branch or stage below any other synchronizer
       (crossing document, section 4.2).
     - Crossing-check cases ``domain_synchronizer_resets_unit`` and
       ``reset_stage_below_plain_synchronizer``, each failing as it must.
       The routed runs of row B2 pass.
   * - B4
     - A branch clocked apart from its synchronizer has no case of its own.
     - note
     - The rule exists in the check.
     - Not built as a case. Seen to fail on the base case with the branch
       reset moved to the other clock's synchronizer.
   * - B5
     - A stage hung on the wrong branch of the same clock, such as the video
       selector's system side on the system branch, would pass the check.
     - note
     - The committed wiring was traced from every stage to its
       synchronizer, and every root is unchanged from the tree without
       branches.
     - Top-level scenarios ``reset_vid``, ``reset_pix`` and ``reset_sys``.
       The trace was made once and is not a committed script.
   * - B6
     - After a video reset the video side can now leave reset up to about
       5 ns before the system side of the video crossings.
     - note
     - No order is documented or relied on. The list FIFO and the
       handshake reset each side on its own.
     - Not built. A video reset in mid-traffic with the video clock phase
       swept over that window.
   * - B7
     - The camera-port I2C masters are reset straight from their
       synchronizers and leave reset two system clocks before the register
       file.
     - note
     - No command reaches them before the register file is out of reset.
     - Top-level scenario ``i2c_control``. A command in the first clock
       that the register file accepts after a system reset is not tested.
   * - B8
     - Every branch must power up set, so that every domain starts in
       reset.
     - note
     - The branch register starts at one with an asynchronous set.
     - Four-state run ``make -f tb/tb.mk tb-fourstate``.
