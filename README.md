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
other background stages (`runs/ci_time.rst`). The later commits were run the
same way on a development machine, restricted to a few cores with `taskset`
and an empty `HOME`. e0f3e27 passed all 29 stages in 1,194 seconds on five
cores, on a machine shared with the eight place-and-route runs of its
closure set. 740e4c1 passed all 29 in 1,360 seconds on five cores beside ten
place-and-route runs, and in 1,108 seconds on six cores beside one
place-and-route run that ended after nine minutes. The run beside ten
place-and-route runs exceeded the 20 minutes aimed at. The CI list of the
top-level testbench then gained three scenarios in S and in T. bdf8a54
passed all 29 stages in 1,684 seconds on six cores beside a layout run, the
netlist runs and the coverage run, and in 2,508 seconds beside eight layout
runs; its top-level testbench stage set both times and exceeded the 20
minutes aimed at. The CI host has not run these commits. 55fa517, whose
RTL is that of e10f510, passed all 29 stages in 1,398 seconds (`sh .ci/run`
from a fresh clone with an empty `HOME`, on six cores beside two
full-length runs), again over the 20 minutes aimed at. 13e3cc1, whose RTL
and tests are those of f2fbe57 and 2782ea6, passed all 29 stages in 1,108
seconds in the same way, beside the full-length, netlist and coverage runs
of set 21's commit.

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

At the release, timing closure and the routing of B were open. Both images
close on the committed seed and one other at f2fbe57 (section Place and
Route at f2fbe57).

## Place and Route at f2fbe57

The floorplan divides the device in rows. The host and video units take the
rows above block RAM row 22, the channel cores the rows below it, and the
two channels of B take the left and right part of those rows
(`doc/floorplan.rst` section 1). Both variants are placed by the static
placer and routed by router2 with its timing-driven rip-up. Before routing,
the floorplan script moves each register of 24 loads or more and the first
stage of each input synchronizer toward the centre of its nets, and moves
registers out of the hold band of the block RAMs that they feed
(`doc/floorplan.rst` sections 5.2 and 5.3). A run whose rip-up stalls or
diverges is run again (`doc/floorplan.rst` section 7).

The list port mend of f2fbe57 (`runs/list_port_reset.rst`) changed the
netlist of both variants, so both were laid out again. Set 21 was built
with `make pnr-all` from a fresh clone of 59fcbd3, whose RTL, constraints
and floorplan are those of f2fbe57, with the committed LPF, floorplan and
shell lock and no allow-fail option. 59fcbd3 raises the watch's silence
limit to 90 minutes, after B seed 1 of set 20 was stopped twice in its
strict legalisation (`runs/pnr_eleventh.rst` section 1). The layout uses no
ECO script or patch, and the tree holds none. The results are summarised
below, with those of set 19 (e10f510) beside them.

| Result | e10f510 (set 19) | f2fbe57 (set 21) |
|---|---|---|
| Place and route of A, seeds 1 to 4 | 2 routed; seeds 1 and 2 meet every clock and pass every check (pix 93.54 and 92.04, fit 83.86 and 71.21, sys 130.36 and 138.58 MHz); seeds 3 and 4 diverged in their run and their retry and did not route | 4 routed; seeds 1, 2 and 3 meet every clock and pass every check (pix 92.49, 104.20 and 100.09, fit 90.44, 71.31 and 85.87, sys 140.39, 130.55 and 136.39 MHz); seed 4 meets every clock and fails hold by a tie, 0.000 ns |
| Place and route of B, seeds 1 to 4 | 3 routed; seeds 1 and 4 meet every clock and pass every check (pix 93.73 and 94.36, fit 82.01 and 83.92, sys 125.93 and 128.92 MHz); seed 2 misses sys at 121.89 MHz and crossing row X55 after a stalled rip-up; seed 3 diverged in its run and its retry | 4 routed; seeds 1 and 2 meet every clock and pass every check (pix 90.88 and 97.62, fit 71.55 and 70.97, sys 125.22 and 125.42 MHz); seed 3 misses sys at 124.75 MHz, seed 4 pix at 88.79 and sys at 123.11 MHz |
| Both images closed on the committed seed and one other | seed 1 in both, A also on seed 2 and B on seed 4 | seed 1 in both, A also on seeds 2 and 3 and B on seed 2 |
| Region check | passed on 5 of 5 routed runs | passed on 8 of 8 |
| Crossing check, reset assertion rule included | passed on 4 of 5; every reset assertion path listed (717 in A, 1,188 in B); smallest margin 0.732 ns (SDA synchronizer of camera 1, B seed 1); B seed 2 fails row X55 at 8.212 ns | passed on 8 of 8; every reset assertion path listed (717 in A, 1,188 in B); smallest margin 1.539 ns (video domain reset synchronizer, system side, B seed 2) |
| Hold | passed on 5 of 5, worst 0.002 ns | passed on 7 of 8, worst 0.002 ns; A seed 4 fails at 0.000 ns on a segmenter FIFO write pointer left in a block RAM hold band |
| I/O timing | every margin positive, smallest 0.150 ns (RGMII transmit, assumed) | the same on 8 of 8 |
| Shell check | passed on seeds 1 and 2; not run on seeds 3 and 4, where A wrote no design | passed on seeds 1 to 4 |
| Bitstreams | packed for every routed run | packed for every routed run |

The committed seed of the flow is 1. `make pnr-all` ends with an error for
the runs that missed, which are listed in the known issues. One placement
picture of each variant, seed 1 of set 21, is in `runs/placement_A.png` and
`runs/placement_B.png`.

## Status

The figures below come from the runs named in each row. Commit numbers refer
to this repository's history. Release 1.0 is commit aea452e, and most
simulation figures come from its run of `make full` (section Release 1.0,
`runs/release_1_0.rst`). The place-and-route figures come from set 21 of
f2fbe57 (section Place and Route at f2fbe57). The RTL of f2fbe57 differs
from that of e10f510 in the list port mend of `runs/list_port_reset.rst`.
Its top-level testbench, slow scenarios, quality runs, per-unit
utilization, four-state runs, netlist smoke test, line coverage and
full-length runs were made on 59fcbd3 or 13e3cc1, whose RTL and tests are
those of f2fbe57, each from a fresh clone with an empty `build/`, as the
rows below say.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface, pin plan, floorplan, review table | written | `doc/` |
| Hand-off documents, a test written from them alone | 16 gaps found, all 16 closed in the documents | scenario `register_access_rules` (S, CI) written from the interface, clock and reset documents without the RTL found the gaps; its checks of the address rewrite were added from `doc/interface.rst` section 4.2 after reading the RTL: 311 checks pass in S and 330 in T (`make -f tb/top/top.mk top-scenario-S-register_access_rules TOP_SCENARIOS_S=register_access_rules` and the T equivalent at 06e2ec2); a reply expected from the old address, an answer expected from the old address and a drop expected at the broadcast address each fail it; the closing text was not tested again without the RTL |
| Pin plan and LPF, one pinout for both variants | met | 144 of 259 pins; `tools/check_constraints.py` passes and fails on each of its bad inputs |
| Bit-exact C model | written | 61 unit cases pass, 1 listed miss (`make model-test`) |
| Detection rate >= 0.9 on the model | met | A 0.984, B 0.986 on the 12-sequence set (`tools/run_quality.sh -s all` at 8ac5b93, `runs/quality_third.rst`), the same in `make quality` on 59fcbd3 |
| False-alarm rate <= 0.1 on the model | met | A 0.009, B 0.002 (same run) |
| Motion within 0.5 px on >= 95 % of frames | met | 100 % in A and B, worst 0.132 and 0.166 px (same run) |
| RTL of both variants at full size | built | lint clean; a fitter and a pair buffer in each channel of B |
| Top-level testbench against the model | passing | CI scenarios S 23 of 23 and T 12 of 12 (tb-top stage of the CI run of 13e3cc1); slow scenarios S 4 of 4 and T 6 of 6 on 59fcbd3 (`make full-sim` from a fresh clone) |
| Reset of each domain alone, access in the first clock after it | passing, with listed misses | every reset scenario and placed reset reports what each port is offered and takes in its first clock after the reset, and no crossing side takes a transfer there; `reset_fit_first_cycle` (S, slow) passes on 59fcbd3; `tb-ethernet` asserts a pixel reset 1, 2, 3, 6 and 200 pixel clocks after a held payload and 1 to 4 after a payload dropped for a full FIFO, and checks the sent and dropped counts (`runs/list_port_reset.rst`); the accesses not made are in the known issues (`doc/verification.rst` section 2.7) |
| Line coverage of the RTL by the top-level testbench >= 90 % | met in simulation on 59fcbd3 | A 97.7 % (6,286 of 6,432 lines, 27 runs of S), B 97.8 % (6,288 of 6,432, 18 runs of T), every run passed (`make coverage` from a fresh clone, beside the layout runs); the uncovered blocks are classed in `runs/coverage.rst` from the run of 204f398 and were not classed again |
| Full-length runs at the stated rates | passed on 59fcbd3 | `full_a12` (A, 20 frames), `full_b12` (B, 20 frames, drifting cameras) and `full_b_camera_stop` passed from a fresh clone of 59fcbd3, whose RTL is that of f2fbe57, with 500, 792 and 628 checks, 0 failed (`make full-long`, beside the layout runs); worst latency 25.06 and 29.73 ms in A, 17.80 and 23.29 ms in B at 1,024 and 4,096 hypotheses; SDRAM 309.5 MB/s (A) and 246.5 MB/s (B) in the steady window, busy efficiency 0.868 and 0.888, worst overfetch 0.998; no FIFO overrun and no video underflow; camera loss flagged after 0.073 and 0.046 ms (`runs/full_length.rst` section 9) |
| Latency <= 50 ms | met in simulation | worst 25.06 ms (A) and 17.80 ms (B) at 1,024 hypotheses, 29.73 and 23.29 ms at the clamp of 4,096, from the last pixel at the camera pins to the last bit of the datagram at the RGMII pins (full-length runs of 59fcbd3) |
| Camera loss flagged within two frames, resume on the next whole frame | met in simulation | scenarios `camera_stop_line300`, `sync_stop_phases`, `short_frame_then_whole` and the full-length `full_b_camera_stop` (flagged after 0.073 and 0.046 ms, list of the first whole frame after each loss) |
| Video out with every box of the list over its own frame | met in simulation | `tb-video` and top-level `video_picture` (S with 64 boxes, T with channel choice) |
| Sensor I2C, PHY MDIO, every register at the top level | met in simulation | scenarios `i2c_control`, `i2c_bus_clear`, `mdio_control`, `registers_all`, `cam_control_pins`; `tb-control` with a target left inside its byte by a reset (107 checks) |
| Four pixel-side faults of the last landing | fixed | scenarios `fault_quick_start`, `fault_bad_run`, `fault_fast_clock`, `fault_pix_burst`, each failing before its fix |
| Unit timing out of context, a third above each clock | met | the list port of f2fbe57 on seeds 1 and 2, pix 225.73 and 228.62 MHz against 120, sys 225.07 and 234.41 MHz against 166 (`runs/list_port_reset.rst` section 3); the units changed for e10f510, lowest the read port's user clock at 166.67 MHz against 119 (`runs/pnr_tenth.rst` section 4); the other units on e0f3e27 (`runs/pnr_eighth.rst` section 3) and earlier in `runs/unit_timing.rst` section 5 |
| Per-unit utilization beside the estimates | recorded | `make utilization` on 59fcbd3: the Ethernet host port and register bus 5,171 logic cells against 3,800 estimated, the segmenter 7,706 (A) and 7,662 (B) against 8,000 and 6,500, the matcher 5,328 (A) and 5,232 (B) against 16,000 and 10,000; earlier table in `runs/utilization_third.rst` |
| Place and route of variant A, seeds 1 to 4 | every clock met on 4 of 4 runs of set 21, hold on 3 | seeds 1, 2 and 3 of f2fbe57 meet every clock and pass the region, crossing, hold and I/O checks (sys 140.39, 130.55 and 136.39 MHz); seed 4 meets every clock and fails hold by a tie, 0.000 ns (`runs/pnr_eleventh.rst` sections 2 and 3) |
| Place and route of variant B, seeds 1 to 4 | every clock met on 2 of 4 runs of set 21 | seeds 1 and 2 of f2fbe57 meet every clock and pass every check (sys 125.22 and 125.42 MHz); seed 3 misses sys at 124.75 MHz on write port 0's data FIFO, seed 4 pix at 88.79 MHz on the segmenter labeller and sys at 123.11 MHz on the register read data (`runs/pnr_eleventh.rst` section 2) |
| Both images on the committed seed and one other | met | seed 1 of f2fbe57 closes both images with every clock, hold, region, crossing, I/O and shell check; A closes also on seeds 2 and 3 and B on seed 2 |
| One shell placement in both images | met on every seed | the shell check passes on seeds 1 to 4 of set 21, with the 287 hard cells on one site in both images |
| Floorplan regions honoured | met on every routed run of set 21 | the region check passes on all 8 routed runs |
| Clock-crossing bounds on a routed design | met on every routed run of set 21 | every row within its bound, smallest margin 1.539 ns (video domain reset synchronizer, system side, B seed 2); the reset assertion rule judges registers without reset and memory write ports and lists every path it finds in `doc/crossings.rst` section 2.8 (717 in A, 1,188 in B); the list port's flush flag (row X64) arrives in 1.058 to 2.054 ns against its 8 ns bound (`runs/pnr_eleventh.rst` section 3) |
| Hold on a routed design | met on 7 of 8 routed runs of set 21 | worst 0.002 to 0.009 ns on the 7; A seed 4 fails at 0.000 ns, a FIFO write pointer left in a block RAM hold band (`runs/pnr_eleventh.rst` section 3) |
| I/O timing of every interface on a routed design | met with assumed figures | every margin positive on every routed run of set 21, smallest 0.150 ns (RGMII transmit data after the clock edge at the PHY, assumed); the interface timing documents give the routed figures of 62d21fe |
| Bitstream | packed, not kept | every routed run of set 21 |
| Netlist smoke test | passing on S and T | `basic_drift` S 125 and T 185 checks, 0 failed, in 936 and 1,482 s on 59fcbd3 (`make -f tb/tb.mk tb-netlist` in `make full-sim` from a fresh clone), and on e10f510, bdf8a54, e0f3e27, 344ba15 and in the release run |
| Four-state run after reset | passing on S and T | 575 and 771 signals, none unknown after the power-up resets and a reset of every domain (`make -f tb/tb.mk tb-fourstate` in `make full-sim` on 59fcbd3) |
| Planted faults | caught | 4 of 4 (`tests/faults/faults.csv`, faults stage of the fresh-clone CI run) |
| Widened variant B (R = 13) | specified, not built | sizes in the specification; the matcher builds at R = 13 |

The requirements estimated 42,000 and 55,000 LUTs. The packed designs of
f2fbe57 take 34,098 LUT4 and 35,575 flip-flops in A and 51,729 and 53,288 in
B, with 102 and 151 EBR and 67 and 74 multipliers (nextpnr's utilisation
report of seed 1 of set 21, against 34,105 and 35,563 in A and 51,744 and
53,276 in B for e10f510). The design is neither padded nor cut to reach the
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
- Timing closes on some seeds only. In set 21 of f2fbe57 the committed
  seed 1 meets every clock and passes every check in both images, A also on
  seeds 2 and 3 and B on seed 2. B seed 3 misses the system clock at 124.75
  MHz on write port 0's data FIFO, from its read enable to the block RAM's
  read address (8.02 ns, 7.60 ns of routing). B seed 4 misses the pixel
  clock at 88.79 MHz in channel 0's segmenter labeller (11.26 ns, 10.64 ns
  of routing) and the system clock at 123.11 MHz on the register file's
  read data (8.12 ns). The system clock of B seed 1 closes by 0.01 ns, on
  the register file's second configuration handshake (7.99 ns, 7.57 ns of
  routing). Routing takes most of every worst path, and a commit that
  changes the netlist draws new placements, so a seed that closes at one
  commit may not close at the next (`runs/pnr_eleventh.rst`).
- The retry settings of the watch were chosen from the outcomes of sets 10
  and 11 on this netlist. A stalled run is retried without any centring,
  because B seed 3 met every clock that way and missed the system clock
  with the input stages centred. A diverged run is retried with the input
  stages centred, because A seed 2 diverged again without them. The retry
  of a stalled run therefore does not centre the SDA synchronizer of
  camera 1, whose arrival in such a retry was 7.880 ns on B seed 3 and
  8.131 ns, a failure, on B seed 4 of set 10 against the 8 ns bound (row
  X55). No rule stops a retry whose overuse stays below 1,000 wires without
  converging (review row E11), and no report but the trend file says that
  a run was retried (row D10).
- The fan-out centring weighs the driver of a reset stage's own reset like
  its loads, so a stage whose branch lies far away can be moved away from
  its unit (review row D7), and the first stage of an input synchronizer is
  moved halfway between its ball and its second stage, so part of its
  settling time is spent on routing (row D9). Neither was changed.
- Variant B's static legalisation writes no line while it runs, and its
  run time varies between runs of one netlist and seed. B seed 1 of
  f2fbe57 stayed in it over 30 minutes in each of three runs of set 20,
  two of which the watch stopped, and left it after 20.5 minutes in set 21.
  The watch stops a run after 90 minutes of silence. The cells that the
  legaliser places again are not logged, and the cause of the spread was
  not found (`runs/pnr_eleventh.rst` section 2).
- The shell lock holds the hard cells alone. Of the shell logic with the
  same name in both images, 8,937 LUT cells and 12,483 registers take
  different sites on seed 1 of set 17 (8,697 and 12,258 in sets 10 and 13),
  and 2,548 LUT cells and 4,032 registers of A take no region. Holding the
  registers whose names are stable without their LUTs, whose names
  synthesis generates, cost B 8 to 20 MHz of system clock and left A
  unrouted (`runs/pnr_sixth.rst` section 4).
- The camera captures take no region. Their line and frame decisions start
  from registered width and row flags since 3c8ff20, after camera 0's
  capture missed its clock at 72.71 MHz on B seed 4 of set 17, and camera 1's
  the same way on B seed 4 of sets 11 to 13.
- The pre-route hold spacing moves a macro whole. A counter whose carry
  chain spans two tiles can still find no free offset. The eight write
  pointer registers of channel 0's segmenter frame-word FIFO stayed in the
  band of their block RAM on A seed 4 of set 21, and bit 6 fails hold by a
  tie, 0.000 ns at ADA11 (`runs/pnr_eleventh.rst` section 3). A
  frame-word FIFO pointer stayed in a band on A seed 4 and B seed 2 of sets
  10 to 13 and passed hold, and two B runs of set 21 left 9 and 3 registers of other
  counters in a band and passed. A one-slice macro may take another slot
  since a8fdbb4, after a median register left in the band of B seed 4 of
  set 10 failed hold by 0.090 ns (`doc/floorplan.rst` section 5.2). The
  swap of the slice halves inside nextpnr is tested only by the runs of
  sets 11 to 13 and a design of seven cells. The check charges the data
  sheet's full primary skew of 0.462 ns to every path, because no smaller
  bound for nearby leaves can be defended (`doc/verification.rst` section
  3.4), and fabric register paths pass with 0.009 ns under that bound. The
  earliest arrivals carry no fast-corner routing. The ODDRX1F hold is the
  database's OREG figure, assumed.
- The crossing check counts each reset stage from the registers that reach
  its domain synchronizer through logic, so a register added between a raw
  reset and one synchronizer would become that synchronizer's raw reset and
  the clock that it adds would not be compared. The units behind a crossing
  reset are held to no depth, and the camera-port I2C masters leave reset two
  system clocks before the system stages as the one listed exception
  (`doc/crossings.rst` sections 1.1 and 4.3, review rows B2, B3 and B7 of
  `doc/design_review.rst`).
- The reset assertion rule of the crossing check judges registers without
  reset and memory write ports since 24e637d, and 12 groups of paths are
  listed in `doc/crossings.rst` section 2.8 with their reasons rather than
  mended: the registers at the SDRAM, RGMII transmit, video and camera
  control pins, the register file's hold, timer and reset request bits, its
  I2C result registers, the request data of the Ethernet executor, the pair
  buffer's drop flag and the motion record of each channel. The rule does
  not examine whether logic that runs on qualifies a data word by a flag,
  does not follow a value across a clock boundary, and takes a synchronous
  clear from a sampling register on trust (`doc/crossings.rst` section 4.3).
  A register that drives a pin is matched by the pin's name, because
  nextpnr renames it after the pin. No simulation shows a torn sample,
  because the RTL runs have no delays.
- The list port's flush flag and whole payload count cross in two
  synchronizers and are ordered by time alone, three pixel clocks on each
  side of the flag's fall against the 8 ns arrival bound of both
  (`doc/crossings.rst` section 2.5). The crossing check compares each
  arrival with its bound on the routed designs, but no simulation skews the
  two arrivals, and the Ethernet testbench runs its pixel resets from one
  phase of the two clocks (`runs/list_port_reset.rst` section 4).
- The camera captures lose a count step in transit at a camera reset, the
  fault that the list port had. The camera-side frame, good frame, bad
  frame and ignored line counts and the toggles of fault causes 3 to 5 and
  7 are cleared at the reset's assertion, while their system-side mirrors
  keep their totals. An event of about one camera clock and one to two
  system clocks before the assertion is therefore in no mirror, and a bad
  frame whose cause toggle is lost carries no cause. The mend would be the
  list port's, with counts that run on through the reset and a camera side
  that takes it in one sampling register, and it was not made. This was
  found by reading the RTL and has not been simulated.
- A frame whose end reaches the pair buffer while a fit reset holds it is
  counted nowhere, although the fit row of `doc/clocks_resets.rst` section
  3.2 counts every frame in flight at a fit reset in `frames_unfitted`. The
  matcher runs on through a fit reset and the pair buffer's pixel side does
  not see the frame end. A fit reset written through the registers lasts
  8.18 us, far longer than the 50-clock drain after a frame's end. This was
  found by reading the RTL, and no scenario places a frame end inside a fit
  reset.
- The receive-side mend was swept in simulation alone, with a receive reset
  0 to 240 ns after a frame end and a request 0 to 200 ns after the reset,
  and every frame was answered or counted once; the sweep is not committed,
  and the committed Ethernet testbench never sends a frame in the first
  clock after the clear (`runs/reset_sampling.rst` section 5).
- CI exceeds the 20 minutes aimed at when its machine is loaded. Its time
  is set by the top-level testbench stage, which runs 35 scenarios (40 to
  160 seconds each). bdf8a54 took 1,684 seconds on six cores of a machine
  shared with other runs, 55fa517 1,398 seconds beside two full-length runs
  and 59fcbd3 1,404 seconds beside the layout, full-length, simulation and
  coverage runs of f2fbe57. 13e3cc1 took 1,108 seconds beside the
  full-length, netlist and coverage runs after the layout had ended.
- The transmitter's 336-bit header register takes its controls from four
  copies of its flags, one a quarter, because its enables and set/reset
  nets set the worst system path of five runs of 344ba15. A region of the
  transmitter stopped the static legaliser (`doc/floorplan.rst` section
  5.1), so the transmitter still spreads over the host region.
- The list port's room flag sees the read count one clock later than a
  direct compare would, since e0f3e27, so a payload that arrives within
  that clock of a slot freeing is dropped whole and counted. No scenario
  makes a payload arrive in that clock.
- The watch's `--retry-without` and `--retry-set` values are not in the
  flow table, so a wrong value passes every check and stops only the retry
  (review row E12). `make -e` still lets the environment change
  `MTD_CENTRING`.

- The PHY reset pin `eth_reset_n` is low only for the length of a system
  reset, about 0.65 us, which a PHY may find too short. The testbench runs
  the SDRAM clock 6.4 ns behind the system clock while the RTL sets 3.4 ns
  (`doc/clocks_resets.rst` section 1.2).
- Every data sheet figure of the hold and I/O timing checks (primary clock
  skew, input register window, DDR output window, centred DDR input window)
  was quoted without a copy of the data sheet and must be checked against
  it. The 39 steps of SCLK_CENTERED are nextpnr's mapping of that mode.
- The Ethernet host port and register bus takes 5,171 logic cells against
  the 3,800 LUTs of the requirements' estimate, and the segmenter of B 7,662
  against 6,500 with 26 EBR against 9 (`make utilization` on 59fcbd3). The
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
- The I2C masters do not support clock stretching or arbitration. A target
  that never releases SDA keeps its master in the bus clear after a reset,
  and a command written meanwhile stays busy until the target lets go or
  the port is reset.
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
