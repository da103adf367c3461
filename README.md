# nuoro-mtd

nuoro-mtd is the moving-target detector of a drone gimbal camera. One Verilog
source builds two images for the LFE5U-85F in the CABGA554 package, speed
grade 7:

- variant A, one 1920 x 1080 channel at 30 frames a second, searching plus or
  minus 16 pixels;
- variant B, two 1280 x 720 channels at 30 frames a second, searching plus or
  minus 12 pixels.

Each channel block-matches 9 x 9 templates between consecutive frames, fits
the camera's affine motion with a seeded RANSAC fitter in fabric, warps two
earlier frames onto the newest one, marks the pixels that differ from both,
filters the mask and sends the bounding boxes of the blobs with the frame's
motion as one UDP datagram. A bit-exact C model implements the same
arithmetic and is the reference for every testbench.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | design, formats, arithmetic, budgets, departures from the plan |
| `doc/interface.rst` | datagrams, registers, sensor and PHY control, outcome of concurrent requests |
| `doc/pin_plan.rst` | pins, banks, I/O standards, clock pins |
| `doc/floorplan.rst` | placement regions of the shell and the channel cores, how the placer honours them |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `doc/verification.rst` | sequence generator, scorer, quality bars, testbenches, full-length runs, hold and I/O timing checks |
| `doc/crossings.rst` | clock crossings and their delay bounds |
| `doc/sdram_timing.rst`, `doc/camera_timing.rst`, `doc/ethernet_timing.rst`, `doc/video_timing.rst`, `doc/i2c_timing.rst` | interface timing budgets and their routed results, assumed figures marked |
| `runs/` | records of the runs that decided something |

## Build and test

The test command is

    make test

It runs the stages of `tests/stages.txt` and ends with one line
`N passed, N failed`. Each stage line gives the stage's wall time, its start
after the suite's start and its processor time. Two lines after the stage
lines give the end of the foreground chain and of the last background stage,
the total wall time and the total processor time. The stages are the lint of both variants, the model's
unit tests, the constraint, crossing, hold, I/O timing, region, shell and
congestion tools on
their bad inputs, the model quality bars on the CI sequences, every unit testbench,
the top-level testbench, synthesis and packing of both variants, and the
planted faults. CI calls it through `.ci/run`, which installs the Debian
packages it needs and checks that the EDA tools of the machine image (Yosys,
nextpnr-ecp5, ecppack, Verilator, Icarus Verilog) and the Trellis timing
database are present. `build/` holds every output.

A CI run from a fresh clone with an empty `build/` and an empty `HOME`
(`sh .ci/run` at 2e6f401) passed all 24 stages in 1,161 seconds (19.4
minutes), and the CI run of 2b86c45 passed all 29 in 1,428 seconds. The
top-level testbench was then compiled with a gcc profile and moved beside the
other background stages (`runs/ci_time.rst`). From a fresh clone on a
development machine restricted to six cores, 580652d passed in 611 and 674
seconds against 913 and 933 before. The CI host has not run it. A `make
test` run of 7a6ad12, an earlier merge of this pass with more stages, failed
two: `tb-cells`, whose make rule the merge had dropped (restored since), and
`registers_all` of the top-level testbench, which reads the underflow
register that the later merge of the video fix adds. The rerun of
`registers_all` (S) on the newest RTL passed 617 checks, and every other
stage of that run passed, but its time on a machine loaded with eight place
and route runs (over 40 minutes) says nothing of the CI time.

Runs outside CI:

| Command | What it does |
|---|---|
| `make full` | every result outside CI: synthesis, place and route of both variants on seeds 1 to 4 with the floorplan, then the report, region, crossing, hold and I/O timing checks and packing of each run, the quality runs, the per-unit utilization, the full-length runs, the slow top-level scenarios, the netlist runs of S and T and the four-state runs |
| `make pnr-all` | the place-and-route part of `make full` alone |
| `make utilization` | per-unit cells of both variants from one synthesis that keeps the hierarchy, beside the requirements' estimates |
| `tools/run_quality.sh` | model detection, false-alarm and motion figures on the full sequence set |
| `make -f tb/tb.mk tb-top-long` | full-length runs of both variants at the stated rates, with latency, SDRAM, FIFO and video statistics |
| `make -f tb/tb.mk tb-top-slow` | the top-level scenarios that take more than two minutes each |
| `make -f tb/tb.mk tb-netlist` | the top-level testbench on the synthesized netlists of S and T |
| `make -f tb/tb.mk tb-fourstate` | the four-state Icarus run of S and T through a reset of every domain |
| `make coverage` | line coverage of the RTL by the CI and slow top-level scenarios, per variant against the 90 percent bar; `COVERAGE_LONG=1` adds the full-length runs |
| `make -f tb/tb.mk tb-<unit> FULL=1` | a unit testbench at the full frame sizes |
| `python3 tools/faults/run.py --table tests/faults/faults.csv` | the planted-fault campaign alone |

## Status

The figures below come from the runs named in each row. Commit numbers refer
to this repository's history. The place-and-route figures come from
ea20445. The runs of the newest RTL at ad4e0b7 and b509086, with the shell
lock of 2e6f401, had not routed when this was written
(`runs/pnr_fifth.rst`). Later commits change the RTL (I2C bus clear, receive and video
fixes, second pass of the host port and the health units, the rest of the
fitter work), and these commits were not placed and routed. The full-length
figures come from 2e6f401 and were not repeated on the later RTL.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface, pin plan, floorplan, review table | written | `doc/` |
| Pin plan and LPF, one pinout for both variants | met | 144 of 259 pins; `tools/check_constraints.py` passes and fails on each of its bad inputs |
| Bit-exact C model | written | 61 unit cases pass, 1 listed miss (`make model-test`) |
| Detection rate >= 0.9 on the model | met | A 0.984, B 0.986 on the 12-sequence set (`tools/run_quality.sh -s all` at 8ac5b93, `runs/quality_third.rst`) |
| False-alarm rate <= 0.1 on the model | met | A 0.009, B 0.002 (same run) |
| Motion within 0.5 px on >= 95 % of frames | met | 100 % in A and B, worst 0.132 and 0.166 px (same run) |
| RTL of both variants at full size | built | lint clean; a fitter and a pair buffer in each channel of B |
| Top-level testbench against the model | passing | CI scenarios S 18 of 18 and T 7 of 7 (`make test` of 2e6f401 from a fresh clone); slow scenarios `fault_bad_run`, `video_picture` (S, T), `fault_quick_start` (T) and `registers_all` (T) pass (`make -f tb/tb.mk tb-top-slow` at 3dc2dc0, `registers_all` T again at 5650f38) |
| Line coverage of the RTL by the top-level testbench >= 90 % | met in simulation | A 97.4 % (5,412 of 5,556 lines, 22 runs of S), B 97.5 % (5,417 of 5,556, 15 runs of T; 5,419 with the full-length runs); every uncovered block classed with its reason (`make coverage` at 204f398, `runs/coverage.rst`) |
| Full-length runs at the stated rates | passed | `full_a12` (A, 20 frames), `full_b12` (B, 20 frames, drifting cameras) and `full_b_camera_stop`: 500, 792 and 628 checks, 0 failed; A SDRAM 309.5 MB/s in the steady window against the 342.2 MB/s derived, busy efficiency 0.868, worst overfetch 0.998; no FIFO lost a word and video never underflowed (`make -f tb/tb.mk tb-top-long` at 2e6f401, `runs/full_length.rst` section 7) |
| Latency <= 50 ms | met in simulation | worst 25.04 ms (A) and 17.93 ms (B) at 1,024 hypotheses, 29.66 and 22.95 ms at the clamp of 4,096, from the last pixel at the camera pins to the last bit of the datagram at the RGMII pins (same runs) |
| Camera loss flagged within two frames, resume on the next whole frame | met in simulation | scenarios `camera_stop_line300`, `sync_stop_phases`, `short_frame_then_whole` and the full-length `full_b_camera_stop` (flagged after 0.073 and 0.046 ms, list of the first whole frame after each loss) |
| Video out with every box of the list over its own frame | met in simulation | `tb-video` and top-level `video_picture` (S with 64 boxes, T with channel choice) |
| Sensor I2C, PHY MDIO, every register at the top level | met in simulation | scenarios `i2c_control`, `mdio_control`, `registers_all`; `tb-control` |
| Four pixel-side faults of the last landing | fixed | scenarios `fault_quick_start`, `fault_bad_run`, `fault_fast_clock`, `fault_pix_burst`, each failing before its fix |
| Unit timing out of context, a third above each clock | met | every changed unit on both seeds (`runs/unit_timing.rst` section 5) |
| Per-unit utilization beside the estimates | recorded | `runs/utilization_third.rst` (`make utilization` at 5650f38) |
| Place and route of variant A, seeds 1 to 4 | routed on 2 of 4, timing not met | ea20445, heap placer: seed 2 pix 92.13, fit 73.49, vid 114.16, cam0 123.37, cam1 105.30, eth_rx 198.02 MHz pass, sys 115.51 MHz against 125 fails; seed 3 pix 93.76, fit 69.96 pass, sys 116.44 fails. Seeds 1 and 4 stopped with rising overuse (`runs/pnr_fourth.rst`) |
| Place and route of variant B, seeds 1 to 4 | routed on 1 of 4, timing not met | ea20445, static placer, seed 1 with the shell lock: fit 79.87, vid 91.45, cam0 102.07, cam1 113.21, eth_rx 156.49 MHz pass; pix 68.27 and sys 100.96 MHz fail. Seeds 2 to 4 stopped (`runs/pnr_fourth.rst`) |
| Floorplan regions honoured | met on the routed runs, tight shell regions not met | region check passes on A seeds 2 and 3 and B seed 1 of ea20445 with the regions of 2e6f401; the shell regions beside the banks did not legalise (`runs/pnr_fourth.rst`, `runs/floorplan_lock.rst`) |
| Clock-crossing bounds on a routed design | measured arrivals within bounds, check fails | every arrival within its bound on the routed runs of ea20445, worst reset stage 6.79 of 8.00 ns; 15 rows fail because the table still names the oscillator clock as the source of the raw resets (`runs/pnr_fourth.rst`) |
| Hold on a routed design | not met | ea20445: every clock routed; 2 to 8 block RAM inputs at or below zero under the assumed skew bound of 0.462 ns, worst -0.090 ns (`runs/pnr_fourth.rst`) |
| I/O timing of every interface on a routed design | not met, check stops on ea20445 | 2e6f401 A seeds 2 and 4, B seed 1: SDRAM read setup -0.293 ns at the phase of 4.2 ns of those runs, RGMII receive hold -1.780 ns without the input delay that the RTL now has (0.630 ns with it, assumed data sheet window, no routed run of the whole design yet); camera, SDRAM command, RGMII transmit, video out and MDIO positive; every I2C figure positive with the bit cell of the later master and the standard's 300 ns edges, bus free 1087.262 ns, on the routed paths of the earlier master (timing documents, `runs/io_hold_checks.rst`, `runs/io_hold_recheck.rst`, `runs/control_receive_video_fixes.rst`) |
| Bitstream | packed, not kept | A seeds 2 and 3, B seed 1 of ea20445, all failing timing, with every global net routed |
| Netlist smoke test | passing on S and T | `basic_drift` S 125 and T 185 checks, 0 failed, datagrams, latencies and stalls equal to the RTL run; the run on a netlist without block RAM output registers fails (`make -f tb/tb.mk tb-netlist` at 519ed58, `runs/netlist_smoke.rst`) |
| Four-state run after reset | passing on S and T | 512 and 688 signals, none unknown after the power-up resets and a reset of every domain (`make -f tb/tb.mk tb-fourstate` at 519ed58, `runs/netlist_smoke.rst`) |
| Planted faults | caught | 4 of 4 (`tests/faults/faults.csv`, faults stage of the fresh-clone CI run) |
| Widened variant B (R = 13) | specified, not built | sizes in the specification; the matcher builds at R = 13 |

The requirements estimated 42,000 and 55,000 LUTs. The placed designs of
2e6f401 take 37,296 logic cells in A and 57,077 in B, with 102 and 151 EBR
and 68 and 76 multipliers. The design is neither padded nor cut to reach the
estimate.

## Known issues

- Timing is not closed in either image. On ea20445 variant A meets every
  clock but the system clock on seeds 2 and 3 (115.51 and 116.44 of 125 MHz),
  whose worst path crosses the tall SDRAM region from a write port's FIFO
  read enable to its read pointer logic. Variant B routed on seed 1 only and
  misses the pixel (68.27) and system (100.96 MHz) clocks. Three attempts of
  this pass are in `runs/pnr_fourth.rst`: the tight shell regions with the
  static placer, the same regions with the heap placer, and the regions of
  2e6f401 with the heap placer for A. The RTL of the later commits, which
  pipelines further host port and health paths, was not placed and routed.
- The routed designs of 2e6f401 had no routing of `pix_clk` and three reset
  nets, because nextpnr leaves a fabric-driving global unrouted once global
  lines 0 to 7 are taken; their pixel-clock figures were those of an ideal
  clock. The design now has eight global nets. The report check now
  fails a run in which a promoted global is left unrouted, tested on trimmed
  logs of a good run and of a 2e6f401 run.
- The shell placement is not identical in both images. The shell lock ran
  in B but stopped A at once with a double bind of an I/O logic cell, and
  the shell regions beside the banks did not legalise with either placer,
  so the regions of 2e6f401, which span a third of the die, are still in use.
- The crossing table now names the system clock as the source of the raw
  domain resets, and the report check fails a run in which a promoted global
  is left unrouted. Neither was run on a routed design. The I/O timing check
  still expects the oscillator ball to feed a global buffer, so it stops on
  the designs of ea20445 and later.
- The shell lock of 2e6f401 stopped every run of A with an I/O cell bound
  twice, which b509086 fixes. With that lock the newest RTL placed the pixel
  clock near 54 of 89.29 MHz in both variants before routing, and the four
  runs of B diverged in the router (`runs/pnr_fifth.rst`). The lock was not
  regenerated from a reference of the newest RTL, and no run of that RTL
  without the lock was made, so the two causes are not separated.
- Variant B routes only narrowly, on one seed of four in this pass too.
- The floorplan document still gives the tight shell regions and the
  region sizes derived for them, while `flow/floorplan.py` holds the regions
  of 2e6f401 with two frame-writer regions added, which the routed runs of
  ea20445 used. The document was not brought back in line.
- A stopped run of B seed 2 lost its log, because the check step of its make
  target started it again; the target now fails a seed without a routed
  design.
- The floorplan does not hold every cell. nextpnr's static placer ignores
  the regions in its analytic solve and moves cells into them in its
  legaliser, and the region check of every routed run finds a few cells (1
  to 8) placed 1 or 2 tiles outside their regions, so the region check
  fails. Tight regions beside the banks raised the routing overuse of A
  fourfold and were widened (`doc/floorplan.rst` section 4). Without
  regions, seeds 1 and 3 of A routed, while neither routed with them.
- The heap placer could not legalize a fitter lane register of variant B, as
  it could not for variant A in the previous pass, so every run uses the
  static placer.
- nextpnr 0.11 left `pix_clk` and the reset nets `pix_reset`,
  `pix_fit_reset_pix` and `pix_fit_reset_fit` unrouted in every routed run
  of 2e6f401, without a message. Only global lines 0 to 7 reach fabric
  inputs (block RAM clocks, the PLL input, resets). The design has twelve
  DCCA nets, eight of them with fabric loads, and DCCA nets with clock pins
  only took four of those eight lines first. The bitstreams therefore give
  the pixel domain no clock, and the pixel clock figures of these runs are
  those of an ideal clock. The hold and I/O timing checks now stop on an
  unrouted net, and the earlier hold figures that accepted `pix_clk` are
  void. The fix lies in the clock plan: at most as many DCCA nets with
  fabric loads as lines 0 to 7 leave after the clock-only nets, for example
  the resets back on fabric routing or the 25 MHz reference off the global
  network (`doc/verification.rst` section 3.3).
- Hold fails on block RAM inputs that a flip-flop reaches over one pip
  (arrival 0.465 ns), because the full primary clock skew bound of the data
  sheet, 0.462 ns, is charged to every path: one input of B seed 1 on
  `clk_vid`, and 7 to 8 inputs a run on `pix_clk` once it is routed, going
  by the unrouted runs. The routed clock network shows where two leaves
  part, but neither the Trellis database nor the data sheet gives a delay
  for a tap, branch or tile clock multiplexer, so no smaller bound for
  nearby leaves can be defended. A LUT buffer on the failing inputs would
  fix them, and a placement rule applied between placement and routing
  would fix those with a hold below 0.090 ns; neither is built
  (`doc/verification.rst` section 3.4). The earliest arrivals carry
  no fast-corner routing. The ODDRX1F hold is the database's OREG figure,
  assumed.
- The SDRAM read setup fails by 0.293 ns at the phase of 4.2 ns of the
  routed runs. The RTL now sets 3.4 ns, the middle of the range of 3.040 to
  3.907 ns in which every SDRAM margin is positive, but no routed run has
  checked it.
- The RGMII receive hold failed by 1.78 ns on the routed runs of 2e6f401,
  whose IDDRX1F cells have no input delay. The RTL now puts DELAYG in
  SCLK_CENTERED mode in front of each, which nextpnr packs as 39 delay
  steps and ecppack packs, and the I/O timing check then takes the data
  sheet's centred DDR window of 0.52 ns on each side, for margins of
  0.630 ns (assumed). No routed run of the whole design holds the delay
  yet. The DELAYG simulation model is a pass-through.
- The I2C margins of the current master (SCL low 31.3 ns, SCL high
  27.3 ns, bus free 1087.3 ns) were computed on the routed paths of the
  earlier master, and no design with the current master has been routed.
- Every data sheet figure of the hold and I/O timing checks (primary clock
  skew, input register window, DDR output window, centred DDR input window)
  was quoted without a copy of the data sheet and must be checked against
  it. The 39 steps of SCLK_CENTERED are nextpnr's mapping of that mode.
- The Ethernet host port and register bus takes 5,235 logic cells against
  the 3,800 LUTs of the requirements' estimate, and the segmenter of B 7,795
  against 6,500 with 26 EBR against 9 (`runs/utilization_third.rst`). The
  largest parts are the register read multiplexer and the transmitter's
  header register, and the back end of the segmenter was not reduced.
- The model test `matcher_subpixel_shift` fails and is listed as a known
  miss. Each axis of the SAD parabola is refined on the score line through
  the integer best, which is off the true minimum by the other axis's
  fraction, and the parabola locks toward whole pixels; errors reach 13/16
  pixel against the test's bound of 2/16. A 2D quadratic fit reached 6/16 in
  the model and needs matcher RTL with multipliers, so it was not built
  (`runs/quality_third.rst`). The motion bar is met because the fit averages
  many pairs, but fractional pans give 5 to 9 times the mean motion error of
  whole-pixel pans.
- The zoom sequence of A has 22 false alarms. Each is the ghost that a
  24-pixel uniform mover at 5 pixels a frame leaves between the two
  references, which the zoom widens past `seg_box_min`. No fix exists in the
  chain without a third reference, which the SDRAM budget does not allow, or
  a larger box minimum, which costs B its detection bar.
- The diagonal pans of the quality set miss a 24-pixel uniform mover at 1
  pixel a frame on 17 frames in each variant. The 12-pixel movers at 1 pixel
  a frame of the CI set are found.
- A 1-pixel-a-frame mover's pair at the 1-pixel inlier threshold can enter
  the refit and raise the worst motion error (0.220 px in `ci_b_pan`).
- The label table cannot overflow at the variants' table sizes, so overflow
  is tested only on reduced tables.
- The pixel-side fault fixes rest on stated assumptions. A frame in flight
  at a pair-buffer reset is recognised by the low four bits of its tag, so
  at most a few frames may be in flight. Only the newest good frame's slot
  is guarded against the writer, so an older frame that video out holds
  could be overwritten if lists stopped for about 14 frames. The camera
  clock cause 7 was tested only with camera clocks below the system clock.
- The I2C masters do not support clock stretching or arbitration. The bus
  clear after a reset does not detect a target that still holds SDA after
  nine SCL pulses, and a transaction that follows then takes every
  acknowledge as given and reads zero.
- Yosys ships no simulation model of the block RAM, multiplier, DDR and
  delay cells, so the netlist runs use the project's own models
  (`tb/models/ecp5_cells.v`). The block RAM with its output register is
  simulated only in the netlists of S and T, through that model.
- Video out: a line FIFO underflow was provoked only in the video
  testbench, not at the top level. A list would still be skipped if the
  video clock ran below 62.5 MHz, which is not counted.
- In the full-length runs the warp overfetch stays near 1.0, so the 1.25
  bound of the SDRAM budget is not approached, and the short frame of the
  camera-stop run is reported with the line time-out cause, which fires
  first. Each full-length scenario ran with one seed.
- The netlist smoke test runs the S and T netlists only, not the
  full-size ones of A and B, and compares the datagrams at the pins, because
  the pair, fit and motion probes keep no name after synthesis. It runs
  without delays and takes 30 to 50 minutes a variant with its build, so
  it is in `make full` and not in CI.
- The four-state run sends short frames only, so the fitter and the
  segmenter stay idle in it, and a state register whose decoder has a
  default branch can hide an unknown value for one clock. The fitter
  registers without reset are checked by a written-flag shadow in the
  fitter testbench, which leaves out the solver and the refit. Four record
  fields that carry a control word (the tracker's search record and the
  segmenter's fit flag) are unknown from power-up until written and are
  left out of the run with their reasons.
- The top-level testbench is two-state, so unknown values after reset are
  not seen; the four-state Icarus run of the whole design and the smoke
  test on the synthesized netlist were not run. Some
  fitter registers have no reset and are unknown until the first frame
  starts, though every read is qualified.
- Line coverage found RTL that cannot act in this design: the frame
  writer's `invalidate` branches (the shell ties the input to zero), the
  fitter's `ABANDON` state (the pair buffer's fit side shares the fitter's
  reset), the motion unit's result skid (results come 256 fit clocks
  apart), the receiver's branch for an access done in the clock of its
  request, the pair buffer's overflow flag and the video selector's case
  of two equal banks. The RTL was left unchanged
  (`doc/verification.rst` section 2.6).
- Some lines that the pins can reach are not reached by any scenario: words
  dropped after a video reset with reads in flight, a list payload dropped
  or cut by a reset, a list capture aborted, a frame forced bad on its last
  pixel in the frame writer, a start of frame inside an open frame at the
  matcher, a singular or out-of-range refit, and two-level climbs in the
  labeller. The coverage of the unit testbenches, which aim at some of
  these, was not measured.
- Several unit test harnesses repeat the shell's wiring of their units
  instead of sharing it, so a wiring change in the shell must be copied to
  them by hand.
- The static placer did not finish the pair buffer alone, whose dual-clock
  block RAM kept its overlap; it was timed with the heap placer.
- Every interface timing budget rests on assumed figures, and no board
  exists.
