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
| `doc/clocks_resets.rst` | clock sources, PLL settings and phases, clock domains, global buffers, reset tree, order of release, effect of a reset of each domain |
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
development machine restricted to six cores (`sh .ci/run` with an empty
`HOME`, `taskset -c 0-5`), 688555e passed all 29 stages in 743 seconds on
an otherwise idle machine. 4adfd25, with the place-and-route watch and the
floorplan of release 1.0, passed 28 of 29 in 680 seconds: the planted-fault
stage failed because fault F2 no longer found the nextpnr line that the
watch had moved, which 0a8c19b corrects. aea452e, release 1.0, passed all
29 stages in 930 seconds the same way, on a machine shared with the
release run's simulations (section Release 1.0). 344ba15, with the row
floorplan and the timing changes of the seventh place-and-route pass,
passed all 29 stages in 955 seconds the same way, on a machine shared with
eight place-and-route runs, and 4cc9873, which adds documents and a
region-check case to it, in 844 seconds on a machine shared with the
simulations of 344ba15. 879f683, with the pre-route repair fallback of
015015b and documents, passed all 29 in 685 seconds the same way. The CI
host has not run these commits.

The top-level testbench runs the RTL in two reduced geometries, S (one
channel of 320 x 180, search plus or minus 16) and T (two channels of 256 x
144, plus or minus 12), besides the full-size A and B. One scenario on a
list runs with `make -f tb/top/top.mk top-scenario-S-<name>
TOP_SCENARIOS_S=<name>` (T likewise).

Runs outside CI:

| Command | What it does |
|---|---|
| `make full` | every result outside CI, in four chains side by side: synthesis, place and route of both variants on seeds 1 to 4 with the floorplan, then the report, region, crossing, hold and I/O timing checks and packing of each run and the shell check of each seed; the full-length runs; the quality runs, the per-unit utilization, the slow top-level scenarios, the netlist runs of S and T and the four-state runs; the line coverage |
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

## Release 1.0

Release 1.0 is commit aea452e. It was cloned into an empty folder, with an
empty `build/`, and built with `make full`, which runs every result outside
CI. The release run record is `runs/release_1_0.rst`. The run took 121
minutes and produced every result that the table below lists. Its only
failing target is the place and route of the eight runs, for the misses of
the table. A first run of commit 0a8c19b, with the same RTL, testbench,
netlists and flow, stopped its netlist runs at time zero because the
multiplier model refused the registered mode. aea452e adds that mode to the
cell model, and its run repeated every figure that both runs made.

The results of release 1.0 are summarised below.

| Result | State |
|---|---|
| Quality bars of the model (detection, false alarms, motion) | met in both variants |
| Full-length runs, latency within 50 ms, SDRAM and FIFO statistics | passed |
| Slow top-level scenarios | S 4 of 4, T 6 of 6 passed |
| Line coverage >= 90 % | met, A 97.3 %, B 97.4 % |
| Four-state run after the resets | passed on S and T |
| Netlist smoke test | passed on S and T |
| Place and route of A, seeds 1 to 4 | 2 routed, no clock set met (best: pix 89.19 of 89.29, sys 121.52 of 125 MHz) |
| Place and route of B, seeds 1 to 4 | none routed |
| Region, crossing and I/O checks | passed on both routed runs |
| Hold | passed on A seed 1, failed by 0.025 ns on A seed 2 |
| Shell check | failed on every seed, no routed B |
| Bitstreams | packed for both routed runs |

At the release, timing closure and the routing of B were open. Every run of
B has routed since (section Place and Route at 015015b), and timing closure
is open, as the known issues say.

## Place and Route at 015015b

The floorplan now divides the device in rows. The host and video units
take the rows above block RAM row 22, the channel cores the rows below it,
and the two channels of B take the left and right part of those rows
(`doc/floorplan.rst` sections 1 and 1.1). Both variants are placed by the
static placer. Six kinds of long path were changed in the RTL without a
change of function: the gray decodes, the handshake's load enable, the
video I2C master's tick compares, the good-frame crossing, the labeller's
climb flag and the transmitter's header controls
(`runs/pnr_seventh.rst`).

Commits a165465, 344ba15 and 015015b were each built with `make pnr-all`
from a fresh clone. Every one of their 24 runs routed, against 2 of 8 in
the release. 015015b adds to 344ba15 only a fallback of the pre-route
repair, and its runs repeat those of 344ba15 to the last figure except B
seed 3, whose stranded register the fallback moved back into its region.
The results are summarised below.

| Result | a165465 | 015015b |
|---|---|---|
| Place and route of A, seeds 1 to 4 | 4 routed; seed 2 meets every clock (sys 125.33, pix 102.66 MHz); the others miss sys at 105.55 to 117.22 MHz | 4 routed, none meets every clock; sys 111.11 to 121.82 MHz, pix missed on seeds 2 and 4 |
| Place and route of B, seeds 1 to 4 | 4 routed, none meets every clock; sys 95.44 to 104.24, pix 83.51 to 90.33 MHz | 4 routed, none meets every clock; sys 109.79 to 113.29, pix 75.05 to 93.63 MHz, pix met on seeds 2 and 4 |
| Region check | passed on 7 of 8 (A seed 1: one register one column outside the host region) | passed on 8 of 8 |
| Crossing check | passed on 5 of 8 (X55 camera 1 SDA synchronizer 8.110 and 8.139 ns of 8.000, X15 receiver parse reset 8.807 ns) | passed on 7 of 8 (B seed 3: X55 at 8.449 ns), smallest margin of the others 0.111 ns (X55) |
| Hold | passed on 7 of 8 (B seed 1 at 0.000 ns on an SDRAM port FIFO address) | passed on 7 of 8 (A seed 4 at -0.225 ns on a pair memory data input) |
| I/O timing | every margin positive, smallest 0.150 ns (RGMII transmit, assumed) | the same |
| Shell check | passed on seeds 2, 3 and 4, with the 287 hard cells on one site in both images; seed 1 failed on the register outside its region | passed on seeds 1 to 4, with the 287 hard cells on one site in both images |
| Bitstreams | packed for all 8 | packed for all 8 |

No run of B meets every clock, so both images have not been closed on one
commit and seed. The misses are listed in the known issues.

## Status

The figures below come from the runs named in each row. Commit numbers refer
to this repository's history. Release 1.0 is commit aea452e, and most
simulation figures come from its run of `make full` (section Release 1.0,
`runs/release_1_0.rst`). The place-and-route figures come from the runs of
a165465 and 015015b (section Place and Route at 015015b). The RTL of the
newest commits, 344ba15 and later, differs from the release in the timing
changes of `runs/pnr_seventh.rst` section 1. Its CI run, slow scenarios and four-state
runs, line coverage, netlist smoke test and per-unit utilization were made
on 344ba15 as the rows below say. Of the full-length runs only `full_a12`
was made again on 344ba15. The runs of B are those of the release.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface, pin plan, floorplan, review table | written | `doc/` |
| Hand-off documents, a test written from them alone | 16 gaps found, all 16 closed in the documents | scenario `register_access_rules` (S, CI) written from the interface, clock and reset documents without the RTL found the gaps; its checks of the address rewrite were added from `doc/interface.rst` section 4.2 after reading the RTL: 311 checks pass in S and 330 in T (`make -f tb/top/top.mk top-scenario-S-register_access_rules TOP_SCENARIOS_S=register_access_rules` and the T equivalent at 06e2ec2); a reply expected from the old address, an answer expected from the old address and a drop expected at the broadcast address each fail it; the closing text was not tested again without the RTL |
| Pin plan and LPF, one pinout for both variants | met | 144 of 259 pins; `tools/check_constraints.py` passes and fails on each of its bad inputs |
| Bit-exact C model | written | 61 unit cases pass, 1 listed miss (`make model-test`) |
| Detection rate >= 0.9 on the model | met | A 0.984, B 0.986 on the 12-sequence set (`tools/run_quality.sh -s all` at 8ac5b93, `runs/quality_third.rst`) |
| False-alarm rate <= 0.1 on the model | met | A 0.009, B 0.002 (same run) |
| Motion within 0.5 px on >= 95 % of frames | met | 100 % in A and B, worst 0.132 and 0.166 px (same run) |
| RTL of both variants at full size | built | lint clean; a fitter and a pair buffer in each channel of B |
| Top-level testbench against the model | passing | CI scenarios S 20 of 20 and T 9 of 9 (tb-top stage of the fresh-clone CI run of 344ba15); slow scenarios S 4 of 4 and T 6 of 6 on 344ba15 (`make -f tb/tb.mk tb-top-slow`) and in the release run |
| Reset of each domain alone, access in the first clock after it | passing, with listed misses | every reset scenario and placed reset reports what each port is offered and takes in its first clock after the reset, and no crossing side takes a transfer there; `reset_fit_first_cycle` (S, slow) passes in the release run; the accesses not made are in the known issues (`doc/verification.rst` section 2.7) |
| Line coverage of the RTL by the top-level testbench >= 90 % | met in simulation | A 97.3 % (5,812 of 5,973 lines, 24 runs of S), B 97.4 % (5,818 of 5,973, 15 runs of T) on 344ba15 (`make coverage`), and 97.3 % and 97.4 % in the release run; the uncovered blocks are classed in `runs/coverage.rst` from the run of 204f398 |
| Full-length runs at the stated rates | passed | `full_a12` (A, 20 frames) passed again on 344ba15 with 500 checks and a worst latency of 29.726 ms (`make full-long`, stopped after A); in the release run `full_a12`, `full_b12` (B, 20 frames, drifting cameras) and `full_b_camera_stop`: 500, 792 and 628 checks, 0 failed; A SDRAM 309.5 MB/s in the steady window against the 342.2 MB/s derived, busy efficiency 0.868, worst overfetch 0.998; no FIFO lost a word and video never underflowed (release run, `make -f tb/tb.mk tb-top-long`; `runs/full_length.rst` describes the statistics) |
| Latency <= 50 ms | met in simulation | worst 25.06 ms (A) and 17.81 ms (B) at 1,024 hypotheses, 29.73 and 23.31 ms at the clamp of 4,096, from the last pixel at the camera pins to the last bit of the datagram at the RGMII pins (same runs) |
| Camera loss flagged within two frames, resume on the next whole frame | met in simulation | scenarios `camera_stop_line300`, `sync_stop_phases`, `short_frame_then_whole` and the full-length `full_b_camera_stop` (flagged after 0.073 and 0.046 ms, list of the first whole frame after each loss) |
| Video out with every box of the list over its own frame | met in simulation | `tb-video` and top-level `video_picture` (S with 64 boxes, T with channel choice) |
| Sensor I2C, PHY MDIO, every register at the top level | met in simulation | scenarios `i2c_control`, `mdio_control`, `registers_all`; `tb-control` |
| Four pixel-side faults of the last landing | fixed | scenarios `fault_quick_start`, `fault_bad_run`, `fault_fast_clock`, `fault_pix_burst`, each failing before its fix |
| Unit timing out of context, a third above each clock | met | every changed unit on both seeds (`runs/unit_timing.rst` section 5); the segmenter's back end at 134.07 and 128.06 MHz (B) and 126.71 and 125.57 MHz (A) against 119 MHz (`runs/seg_back_paths.rst`) |
| Per-unit utilization beside the estimates | recorded | `make utilization` on 344ba15: the Ethernet host port and register bus 5,311 logic cells against 3,800 estimated, the segmenter 7,806 (A) and 7,783 (B) against 8,000 and 6,500; earlier table in `runs/utilization_third.rst` |
| Place and route of variant A, seeds 1 to 4 | every clock met on 1 of 8 runs | seed 2 of a165465 meets every clock (pix 102.66, fit 87.08, sys 125.33 MHz) and passes the region, crossing, hold and I/O checks; the other seeds of a165465 and all four of 015015b miss the system clock at 105.55 to 121.82 MHz and two of 015015b the pixel clock (`runs/pnr_seventh.rst` section 4) |
| Place and route of variant B, seeds 1 to 4 | routed, timing not met | every seed of a165465 and 015015b routed, at router iteration 53 to 117; no run meets the system clock (95.44 to 113.29 MHz), and 5 of 8 miss the pixel clock (75.05 to 89.05 MHz) (`runs/pnr_seventh.rst` section 4) |
| One shell placement in both images | met on every seed of 015015b | the shell check passes on seeds 1 to 4 of 015015b and 2 to 4 of a165465, with the 287 hard cells on one site in both images; the 13,479 logic cells and 12,919 flip-flops of the shell in B keep their regions but not their sites (`runs/pnr_seventh.rst` section 4) |
| Floorplan regions honoured | met on every run of 015015b | the region check passes on all 8 runs of 015015b; it failed on A seed 1 of a165465 and B seed 3 of 344ba15, before the pre-route repair took a wholly free slice for a stranded register (`doc/floorplan.rst` section 5) |
| Clock-crossing bounds on a routed design | met on 7 of 8 runs of 015015b | every row within its bound on the other runs, smallest margin 0.111 ns (X55, the camera 1 SDA synchronizer from its pin), and on A seed 2 of a165465 (1.158 ns); X55 exceeds one system period on B seed 3 of 015015b (8.449 ns) and on two runs of a165465, and X15 (receiver parse reset) on one; the distributed-RAM FIFO paths are not timed (`doc/crossings.rst` section 4.3) |
| Hold on a routed design | met on 7 of 8 runs of each commit | worst 0.002 to 0.009 ns on the others; B seed 1 of a165465 fails at 0.000 ns and A seed 4 of 015015b at -0.225 ns, each on a block RAM input driven from the band above it (`doc/floorplan.rst` section 5.2) |
| I/O timing of every interface on a routed design | met with assumed figures | every margin positive on all 24 runs of a165465, 344ba15 and 015015b, smallest 0.150 ns (RGMII transmit, assumed); the interface timing documents give the routed figures of 62d21fe |
| Bitstream | packed, not kept | every run of a165465, 344ba15 and 015015b |
| Netlist smoke test | passing on S and T | `basic_drift` S 125 and T 185 checks, 0 failed, in 921 and 1,229 s on 344ba15 (`make -f tb/tb.mk tb-netlist`), and in the release run; the first release run of 0a8c19b stopped both netlists at time zero on the registered multipliers, which its cell model refused |
| Four-state run after reset | passing on S and T | 560 and 745 signals, none unknown after the power-up resets and a reset of every domain (`make -f tb/tb.mk tb-fourstate` on 344ba15, and the release run) |
| Planted faults | caught | 4 of 4 (`tests/faults/faults.csv`, faults stage of the fresh-clone CI run) |
| Widened variant B (R = 13) | specified, not built | sizes in the specification; the matcher builds at R = 13 |

The requirements estimated 42,000 and 55,000 LUTs. The packed designs of
344ba15 take 37,738 logic cells and 33,654 flip-flops in A and 57,607 and
50,092 in B, with 102 and 151 EBR and 67 and 74 multipliers (the nextpnr
reports of seed 1). The design is neither padded nor cut to reach the
estimate.

## Known issues

- A test written from the hand-off documents alone, without the RTL
  (`register_access_rules`), found 16 gaps, and every one is now stated in
  the documents. The reply data of a write, the statuses of unusual
  accesses, the clamping of whole values, the build defaults, the width of
  `status_period` and `config_generation`, the channel 1 registers of a
  one-channel build, the stored bits of every register with the range of
  each clamped one, and the outcome of a request that rewrites
  `local_mac_*`, `local_ip` or `ports` are in `doc/interface.rst`
  (sections 3.1 to 3.3 and 4.2). The scenario language of the top-level
  testbench is in `doc/verification.rst` section 6. The last three were
  read from the RTL, and no test was written again from the documents
  alone. `register_access_rules` checks the rewrite rule at the pins. The
  reply to a request that rewrites `local_ip` or the register port leaves
  from the new address and port, so a host whose UDP socket accepts replies
  only from the address it sent to never receives it. A datagram sent
  between such a request and its reply can carry a source MAC address that
  is neither the old nor the new one. The RTL was left as it is.
  `register_access_rules` runs in CI for S only, and T passes it when run
  by name.
- Timing is not closed in both images. Of the 24 closure runs of a165465,
  344ba15 and 015015b, only A seed 2 of a165465 meets every clock. The
  other runs of A miss the system clock at 105.55 to 121.82 MHz. Every run
  of B misses it at 95.44 to 113.29 MHz, and 7 of the 12 runs of B miss
  the pixel clock at 75.05 to 89.05 MHz. 015015b repeats 344ba15 but for
  B seed 3. The worst paths are more than 80 percent routing. Their
  causes are cells that the static placer leaves far from the rest of their
  logic (the register file's configuration crossing with its source flag
  70 to 80 columns from its LUT, an SDRAM port FIFO flag 57 rows from its
  logic, a matcher line buffer 34 columns from its driver), unit reset
  stages far from some loads (the transmitter's, the camera captures', the
  register file's, up to 8.99 ns of routing), and the receiver's request
  logic spread over 25 columns (`runs/pnr_seventh.rst`
  sections 3 and 4). The six RTL changes of the seventh pass removed the
  paths that were logic chains or decoded enables, and a commit that
  changes the netlist draws a new placement, so a seed that closes at one
  commit does not close at the next: A seed 2 closed at a165465 and missed
  at 344ba15 and 015015b. The committed seed of the flow is 1, which
  closes no image at 015015b.
- Variant B routes on every seed of the closure runs, at router iteration
  53 to 117. Its static legalisation took 4.5 to 28 minutes, against the
  30 minutes of silence after which the watch stops a run, and in the
  earlier sets some seeds stayed in it for over 30 minutes and were stopped
  (`runs/pnr_seventh.rst` section 2). The cells it placed again are not
  logged, so the cause is not known.
- Routing depends on the seed, and the watch stops a run on the evidence of
  the sixth pass's trends (`doc/floorplan.rst` section 7). A run that the
  rule stops might still have routed after a late recovery, which none of
  the 22 routed runs of that pass showed.
- The shell lock holds the hard cells alone. The shell's 13,479 logic
  cells and 12,919 registers of B at a165465 are kept only to their
  regions, and their sites differ between the images. Holding the registers whose names are stable
  without their LUTs, whose names synthesis generates, cost B 8 to 20 MHz
  of system clock and left A unrouted (`runs/pnr_sixth.rst` section 4).
- A unit reset stage can lie far from some loads of its unit, because the
  stages take no region: `reset_select_sys` reached the video selector in
  9.06 ns of 8.00 on A seed 2 of 67fcb76. Putting the stages in their
  units' regions (set 7) left it at 10.44 ns, because the selector spreads
  over the video region, and was taken back. The crossing check bounds the
  hops of the reset tree, not the paths from a stage to its unit.
- The pre-route hold spacing moves a macro whole, and a counter whose carry
  chain spans two tiles often finds no free pair of tiles, even when it may
  move single cells aside. B seed 1 of a165465 fails hold at 0.000 ns on an
  SDRAM segment port FIFO's address input and A seed 4 of 344ba15 and 015015b at
  -0.225 ns on a pair memory data input, each from a register left in the
  band (`doc/floorplan.rst` section 5.2). The check charges the
  data sheet's full primary skew of 0.462 ns to every path, because no
  smaller bound for nearby leaves can be defended (`doc/verification.rst`
  section 3.4), and fabric register paths pass with 0.009 ns under that
  bound. The earliest arrivals carry no fast-corner routing. The ODDRX1F
  hold is the database's OREG figure, assumed.
- The crossing check counts each reset stage from the registers that reach
  its domain synchronizer through logic, so a register added between a raw
  reset and one synchronizer would become that synchronizer's raw reset and
  the clock that it adds would not be compared. The units behind a crossing
  reset are held to no depth, and the camera-port I2C masters leave reset two
  system clocks before the system stages as the one listed exception
  (`doc/crossings.rst` sections 1.1 and 4.3, review rows B2, B3 and B7 of
  `doc/design_review.rst`).
- The transmitter's 336-bit header register takes its controls from four
  copies of its flags since 344ba15, one a quarter, because its enables
  and set/reset nets set the worst system path of five runs. A region of
  the transmitter, tried first, stopped the static legaliser
  (`doc/floorplan.rst` section 5.1). The transmitter still spreads over
  the host region, and its reset stage at column 77 reached a flag copy at
  column 8 in 8.18 ns of routing on A seed 4 of 344ba15.
- In the closure runs the pre-route repair gave up after 2,000 free bels
  whose slice a stranded register could not join, and the register bus's
  request flag (`shell.bus_request_stage.valid`) stayed one tile outside
  the host region on A seed 1 of a165465 and B seed 3 of 344ba15, so the
  region and shell checks fail on those seeds. The repair now takes the
  nearest wholly free slice after that (`doc/floorplan.rst` section 5), and
  every run of 015015b passes the region check. On B seed 3 the moved
  register changed the routing, and X55 rose to 8.449 ns of 8.000.
- The camera 1 SDA synchronizer (row X55 of the crossing check) takes its
  pin across the device in 6.8 to 8.1 ns of the 8 ns bound, because the
  camera I2C masters take no region. It exceeded the bound on two runs of
  a165465 and on B seed 3 of 015015b (8.449 ns), and its margin was 0.111
  to 1.363 ns on the other runs of 015015b.

- The PHY reset pin `eth_reset_n` is low only for the length of a system
  reset, about 0.65 us, which a PHY may find too short. The testbench runs
  the SDRAM clock 6.4 ns behind the system clock while the RTL sets 3.4 ns
  (`doc/clocks_resets.rst` section 1.2).
- Every data sheet figure of the hold and I/O timing checks (primary clock
  skew, input register window, DDR output window, centred DDR input window)
  was quoted without a copy of the data sheet and must be checked against
  it. The 39 steps of SCLK_CENTERED are nextpnr's mapping of that mode.
- The Ethernet host port and register bus takes 5,311 logic cells against
  the 3,800 LUTs of the requirements' estimate, and the segmenter of B 7,783
  against 6,500 with 26 EBR against 9 (`make utilization` on 344ba15). The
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
  (`tb/models/ecp5_cells.v`). The block RAM with its output register and
  the multiplier with its input and output registers are simulated only in
  the netlists of S and T, through that model, which the cell checks
  (`tb-cells`) compare with hand-worked values and not with the device. The
  multiplier model did not model its registers until aea452e, so no netlist
  run between the fitter's registered multipliers (75a7dbd) and the release
  could start.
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
- The top-level testbench is built with Verilator's `-fno-gate`, because
  Verilator 5.046 stops with an internal error (V3Gate) when the
  first-clock probes watch both sides of a FIFO. The option changes no
  result that was compared, but the simulation is not the same build as
  before.
- Some first-clock accesses are not made by any scenario: read data of a
  burst in flight at a video reset, the SDA, MDIO and SDRAM DQ levels after
  a system reset, and a pair of a frame in flight after a fit reset. Most
  crossing sides cannot be offered an access in their first clock at all,
  because the far side is held by the same raw resets
  (`doc/verification.rst` section 2.7).
- `reset_fit_first_cycle` aims its resets from delays measured in the run
  and fails when no attempt lands in the pair buffer's first clock; a
  change of the pipeline or the request path can lower its hit count.
