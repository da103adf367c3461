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

3 Review of the Data Register Resets and Fan-out Centring
=========================================================

The change that took the reset off data registers of the Ethernet receiver
and transmitter and of the camera health, status datagram and event units,
the fan-out centring step of the floorplan script and the retry of a
stalled router were reviewed from the RTL and flow of commits adaa27a to
aec6453, the clock and reset plan (section 2.6), the verification document
(section 5.4), the floorplan document (sections 5.3 and 7), the crossing
document (sections 1 and 4) and the eighth place-and-route record. Every
register of the receiver, transmitter, health, status builder and event
units whose reset was removed was traced from its write to each read, at
power-up and after a reset of its own unit in mid-traffic. The retimed
matcher tracker, template store and window copies and the I2C master were
read for registers added with or without reset. The segmenter, SDRAM,
list port, video select, MDIO, register file and crossing primitive
changes were only searched for a removed reset, and none was found that is
not kept in a register of the same unit. The retimed logic was not
checked for function beyond these reads, and no place and route was run.
At aec6453 the target ``make -f tb/ethernet/ethernet.mk written-fault`` was
run, and the planted fault was caught with 12 new failures, the unchanged
copy passing 2,951 checks. ``python3 flow/pnr_watch.py --self-test``
passed at the same commit. The review
found no fault in the RTL and one in the candidate choice of the centring
step (D8). The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The reply and ARP fields of the receiver are written per frame at
       bytes 11 to 35 and at the count word. A receive reset after byte 29
       of a request leaves ``reply_mac`` and ``reply_ip`` of a frame that
       never reaches a verdict. They are not read before the next request
       writes them again, because ``may_request`` is taken at the first
       entry of a frame and held for it, and a verdict needs bytes 11 to
       39 and the count word of the same frame. The written-flag shadow of the Ethernet testbench never
       clears a mark, so it shows only that each register was written once
       since the start of the simulation, not that a read takes a value of
       its own frame or one written after the last reset.
     - risk
     - Clear the marks of the receiver fields at every frame start and
       parser reset, and those of the transmitter at every transmit
       reset, so the check holds the rule of section 2.6 after each reset.
     - Not built. The receive-reset cases of the Ethernet testbench cut a
       request 400 ns into its frame, after byte 35, and then send the same
       frame from the same address, so a field left by the cut frame would
       not be seen.
   * - D2
     - The registers of the health, status builder and event units listed
       in section 2.6 have no written-flag check. Each read was traced and
       holds. The pair flags and timers are gated by ``primed`` or a
       restart that ``primed`` holds through the first clock after reset,
       ``abort_frame`` loads in the clock that sets ``abort_valid``, the
       decision fields load with ``decided``, the first tick reads
       ``remaining_less`` in the third clock after reset at the earliest,
       and the drop and bad-request counts are reset from
       ``branch_host_sys`` like the event unit.
     - risk
     - A written-flag shadow of these registers, cleared at each reset of
       their stages.
     - Not built. The four-state run covers the power-up reset only.
       Whether scenario ``reset_sys`` cuts a status datagram or an abort
       was not checked.
   * - D3
     - The abort landing of ``mtd_health`` now takes ``abort_valid`` or no
       frame step in place of the compare with the frame number held at the
       abort. Traced clock by clock from the abort, the two terms are equal
       in every clock in which the watch is open, because the watch closes
       at the first frame step.
     - note
     - None needed.
     - Not built as a case. A camera unit testbench abort with a frame
       step in the clock after the abort was not looked for.
   * - D4
     - The tracker flags ``improves``, ``under_second``, ``has_best``,
       ``best_first``, the offset classes and the six ``fresh_copy``
       registers have no reset and load in every clock, and ``has_best``
       and ``best_first`` feed back through the kept source. They steer the
       enables of the best, second and neighbour registers, so they are
       control, not data, and are right only when every run of
       ``now_valid`` after a reset starts with a load. The former best and
       second registers relied on the same order, so no new case follows.
       The matcher's copies of the pixel valid and the template swap each
       keep the unit reset and leave reset together.
     - note
     - List these flags in section 2.6 with the load that qualifies them.
     - Not built as a case. Whether scenario ``reset_pix`` resets the
       matcher inside the candidates of a tile was not checked.
   * - D5
     - The I2C master keeps every one-hot state bit, the step and the tick
       flags in one reset block, with ``in_settle`` set and ``at_zero``
       set to match the tick of zero. ``step_byte`` has no reset and is
       read only through ``shift_load``, which needs ``in_byte`` and so a
       start cell after the bus clear. No case was found.
     - note
     - None needed.
     - Scenario ``i2c_control``. A command in the first clock after an
       I2C reset is not tested (row B7).
   * - D6
     - Section 2.6 says that it lists the registers of the three units that
       follow the rule, but the input registers of the same units
       (``frame_in``, ``causes_seen``, ``time_seen``, ``dropped_now0`` and
       others) have no reset either and are not listed. The Ethernet
       registers are listed only in the verification document.
     - note
     - One list in section 2.6, with the qualifying read of each register.
     - Document only.
   * - D7
     - The step moves a reset stage toward the least largest distance to
       its loads and to the driver of its reset, its branch, weighted
       alike. A stage whose loads lie within about 10 tiles and whose
       branch lies 80 tiles away reaches 80 and is moved to about 45 tiles
       from both, so its net of hundreds of loads is lengthened to shorten
       a net of one load. Both hops are paths of one clock and the crossing
       check bounds the branch hop, so no rule fails, but the stage no
       longer lies beside its unit. In the routed B seed 1 of set 9
       (eighth place-and-route record, section 2), 11 of the 76 reset
       registers of 24 loads or more lie farther from their reset driver
       than from their farthest load, and 49 reach their farthest load 10
       tiles or more beyond the least radius of their loads. The PHY reset
       stage lies 56 tiles from its branch and from its farthest load,
       where 36 would reach every load. A seed 1 gives 19 and 34 of 68.
       The placement before the step was not kept, so the share of the
       step in these figures is not known.
     - risk
     - Leave the reset driver out of the far points of a reset stage, or
       keep the stage inside the box of its loads. Print the point that
       sets the reach.
     - Not built. The figures come from a scratch script that reads the
       routed netlists and is not committed.
   * - D8
     - ``candidates`` marks a macro as seen at its first register by name
       and then drops it when that register has fewer than 24 loads and
       the macro is not fed from a ball. A wide register later in the same
       macro is never centred, while the form of adaa27a marked a macro
       only once it qualified. In a stub netlist of one macro holding a
       register of 1 load named first and one of 30 loads, no candidate is
       found. With the names swapped, the wide register is found with a
       gain of 73 tiles.
     - minor
     - Built. A macro is taken when any of its registers has 24 loads or
       more, and it is named by the first such register
       (``doc/floorplan.rst`` section 5.3).
     - Self-test of the candidate choice in ``make congestion-test``,
       whose case of the wide register named second fails with the former
       choice. The packed netlists of A and B of the closure runs hold no
       macro that the fix adds (eighth place-and-route record, section
       5).
   * - D9
     - The first stage of an input synchronizer is moved to the least
       largest distance to its ball and its second stage. On B seed 3 of
       015015b camera 1's SDA first stage lay 148 tiles from its ball.
       With its second stage as far from the ball, the step puts it about
       75 tiles from each. The ball arrival then meets its bound of one
       system period, but the first stage's settling time is spent on 75
       tiles of routing. The crossing check bounds no stage-to-stage path
       beyond the setup of its clock.
     - risk
     - Move both stages of an input synchronizer together beside the
       ball, since the second stage has few loads. State a stage-to-stage
       bound in the crossing document.
     - Not built. A stage-to-stage arrival in the crossing check on the
       routed runs.
   * - D10
     - A stalled router is run again without ``--tmg-ripup`` and with
       ``MTD_CENTRING=off``, which drops the input-stage centring too,
       the fix for the SDA arrival of 8.449 ns on B seed 3 of 015015b.
       The retried run still goes through the crossing check, so such a
       failure is not hidden. The retry is written only to the trend file,
       which no report or summary reads, while the flow table requires
       ``--tmg-ripup`` for every run.
     - risk
     - Keep the input-stage centring in the retry. Carry the retry into
       the run's report, so each seed of a release says whether it ran
       the fallback.
     - The self-test of ``flow/pnr_watch.py``, part of ``make
       congestion-test``, checks that the retry runs without the option
       and with the setting, and passed at aec6453. The first run's trend
       and log are now kept beside the second's (``doc/floorplan.rst``
       section 7), and the self-test fails when the trend of the first run
       is missing. The retry of a diverged run keeps the input-stage
       centring (``MTD_CENTRING=inputs``). The retry of a stalled run leaves
       all centring out again, because B seed 3 missed the system clock with
       the input stages centred in set 11. Row X55 of a stalled run's retry
       is therefore held only by the crossing check, and B seed 4 of
       e0f3e27 failed it at 8.131 ns. No report but the trend says that a
       run was retried.
   * - D11
     - ``MTD_CENTRING`` is taken from the environment, the first run does
       not set it, and any value other than ``off`` means on. An
       ``MTD_CENTRING=off`` in the calling shell turns the step off for
       every run without a change to ``flow/flow.mk``, so the check of the
       command lines against the flow table does not see it.
     - minor
     - Built. ``flow/flow.mk`` sets ``override export MTD_CENTRING := on``
       over the environment and the make command line, and the floorplan
       script stops on any value other than ``on``, ``inputs`` or ``off``.
     - Constraint check row ``MTD_CENTRING`` of rule ``fixed`` and its
       cases ``centring_from_environment``, ``centring_without_export``
       and ``centring_target_specific``, each of which fails.
   * - D12
     - The eighth place-and-route record says that the outcome of each run
       of set 9 is listed, but holds only the comment ``SET9TABLE`` there.
       No run of the step as changed in 474e8f4 or of the retry of deeef61
       is recorded.
     - minor
     - Fill the table from the reports of set 9 and record the runs of the
       current flow with their commit and command.
     - Run record only. Sets 9, 10 and 11 are recorded in sections 2, 4
       and 5 of the eighth place-and-route record.

4 Review of the Flow Retry and Hold Slot Change
===============================================

Commit a8fdbb4 changed the candidate choice of the fan-out centring, set
``MTD_CENTRING`` in ``flow/flow.mk``, retried a diverged rip-up run with the
input stages still centred, kept the first run's trend and log, and let a
one-slice macro left in a hold band take another slot. It was reviewed
against its parent e0f3e27 from the diff, the floorplan document (sections
5.2, 5.3 and 7) and rows D8, D10 and D11. The self-tests of the floorplan
script, the watch and the constraint check were run, the watch's retry was
run against the parent's code, broken copies of the changed code were run
against the self-tests, and the slot move was run in nextpnr 0.11.1 on a
design of seven cells. The old and new candidate choices gave the same list
on a routed netlist of each variant. nextpnr was not run on the full
design. The findings are listed below with the changes made after it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The watch found the log only in the form ``--log path``, so
       ``--log=path`` let the second run overwrite the first log, and a
       trailing ``--log`` stopped the watch with an exception.
     - minor
     - Built. Both forms are read and a trailing option is ignored.
     - Case ``logs`` of the watch's self-test.
   * - E2
     - No self-test covered the first run's log, and a copy of the watch
       without the rename passed.
     - minor
     - Built. The stand-in writes its own line to its log in each run.
     - Case ``logs`` checks the first and second logs. Writing it showed
       that a stand-in whose log was ``/dev/null`` had the device renamed,
       so the watch now renames regular files only.
   * - E3
     - The ``_first`` files of a retried run stayed beside the files of a
       later run of the same seed that was not retried.
     - minor
     - Built. A run removes both ``_first`` files before it starts.
     - Case ``logs`` runs a converging stand-in after a retried one.
   * - E4
     - The ``fixed`` rule accepted ``MTD_CENTRING := on`` without
       ``export``, with which nextpnr would see no setting and the run would
       stop at its pre-route step.
     - minor
     - Built. A fixed row requires ``override export`` and ``:=``.
     - Case ``centring_without_export``.
   * - E5
     - A make command line, ``make -e`` or a target-specific assignment
       still changed the setting.
     - note
     - Built for the command line and a second assignment with
       ``override``. ``make -e`` is not guarded.
     - Case ``centring_target_specific``.
   * - E6
     - Row D11, two comments and the self-test description named the
       values and cases of the parent commit.
     - minor
     - Corrected.
     - Document only.
   * - E7
     - The slot choice and the swap of the slice halves had no test.
     - minor
     - Cases of the slot choice in the floorplan self-test.
     - ``python3 flow/floorplan.py --self-test``. The swap of the bel
       index inside ``move_group`` needs a nextpnr context and is tested
       only by the runs of set 11.
   * - E8
     - A carry pair inside one slice would pass nextpnr's slice check with
       its halves swapped and its carry reversed.
     - risk
     - Built. A macro with a carry port gets no other slot.
     - Case ``carry pair in one slice``. The three macros that took
       another slot in set 11 were LUT and register pairs.
   * - E9
     - The own slot is tried again in the third search, where the first
       search rejected it at every offset.
     - note
     - None. The second search may have freed bels, so the own slot can
       succeed there.
     - None.
   * - E10
     - In ``inputs`` mode an input stage of 24 loads or more was counted as
       a wide driver in the step's summary line.
     - note
     - Built. The fanout of a candidate is counted only in ``on`` mode.
     - Summary line only.
   * - E11
     - No rule stops a retried run whose overuse stays below 1,000 wires
       without converging. A retry of A seed 2 without centring fell to 2
       overused wires at iteration 235 and rose to 829 at 374.
     - risk
     - None built. The retry costs a second full run.
     - None.
   * - E12
     - The watch's ``--retry-without`` and ``--retry-set`` values are not
       in the flow table, so a wrong value passes every check and stops
       only the retry.
     - minor
     - None built.
     - None.


5 Review of the Reset Sampling Change
=====================================

Commit f40821d made every unit whose outputs feed logic that runs on
through the unit's reset sample that reset in one register and clear the
registers facing that logic synchronously (crossing document, section 1.4).
It was reviewed against 59c291c from the RTL diff, the crossing, interface,
specification and clocks and resets documents, clock by clock. The SDRAM
write port was simulated alone in Icarus with a reset 1 ns after a system
clock edge. No timing-annotated simulation was run. The findings are listed
below with the changes of 93ff4c6.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The crossing check does not judge registers without an asynchronous
       reset, and the change added such registers that sample logic a
       reset clears. Two of them could sample one reset (F2, F3), which
       section 1.4 of the crossing document forbids, and the check passed
       them.
     - medium
     - Built in the check. The rule judges registers without reset and
       memory write ports, allows only the sampling registers named in
       section 1.4 of the crossing document, and lists the remaining paths
       in its section 2.8.
     - Crossing self-test cases ``reset_assertion_second_sampler``,
       ``reset_assertion_sampler_unnamed`` and
       ``reset_assertion_memory_write`` fail as they must; the first passes
       the check of bdf8a54.
   * - F2
     - At a camera reset the capture's ``stream_valid`` and ``frame_open``
       both sampled the FIFO's empty flag. With the start of a frame at the
       FIFO head they could take different values, so the start passed
       without the closing word, or a good end of frame got a second, bad
       end.
     - medium
     - Built. ``frame_open`` follows the word in the stream register, so
       ``stream_valid`` is the one register that samples the empty flag.
     - ``tb-camera`` and the reset scenarios pass; a torn sample is not
       simulated.
   * - F3
     - The receive side's ``rx_reset_seen`` and ``end_stored_seen`` sample
       the receive reset in two registers. A reset that meets the end write
       of a frame could count it both as an end written and as cut, or as
       neither.
     - low
     - Built. The receive side takes the receive reset only in
       ``rx_reset_seen``, and the frame delimiting and the write side of the
       receive FIFO clear synchronously from it, so the end write and the
       cut are decided from one register.
     - ``tb-ethernet`` passes; the crossing check finds no second sampler
       of the receive reset.
   * - F4
     - The write port offered bursts for three clocks after a pixel reset
       asserted, so a burst granted in the third clock was drained and
       written, although the reset had met it ungranted, and
       ``bursts_discarded`` counted one less (simulated).
     - low
     - Built. The offer is masked from the clock in which the sampled
       reset is seen, so only a grant from the clock of the assertion is
       drained.
     - ``tb-sdram`` passes.
   * - F5
     - The list port lost a pixel-side drop that reached its step in the
       clock of the reset edge. A payload whose last word was stored within
       about three pixel and three system clocks before a reset is in
       neither the sent nor the dropped count.
     - low
     - Built. The whole and dropped counts of the pixel side run on through
       the reset, and the pixel side takes the reset in ``pix_reset_seen``
       alone. The system side drops every payload that the whole count gains
       until the pixel side's flush flag falls.
     - ``tb-ethernet`` passes with resets one to three pixel clocks after a
       payload's last word or a drop, and one to four after the first word
       of a payload dropped for a full FIFO.
