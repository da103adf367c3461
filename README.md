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
| `doc/interface.rst` | datagrams, registers, outcome of concurrent requests |
| `doc/pin_plan.rst` | pins, banks, I/O standards, clock pins |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `doc/verification.rst` | sequence generator, scorer, quality bars, testbenches, hold check |
| `doc/crossings.rst` | clock crossings and their delay bounds |
| `doc/sdram_timing.rst`, `doc/camera_timing.rst`, `doc/ethernet_timing.rst` | interface timing budgets, assumed figures marked |
| `runs/` | records of the runs that decided something |

## Build and test

The test command is

    make test

It runs the stages of `tests/stages.txt` (lint of both variants, the model's
unit tests, the constraint, crossing and hold checks on their bad inputs, the
model quality bars on the CI sequences, every unit testbench, the top-level
testbench, synthesis and packing of both variants, and the planted faults) and ends with one line
`N passed, N failed`. CI calls it through `.ci/run`, which installs the Debian
packages it needs and checks that the EDA tools of the machine image (Yosys,
nextpnr-ecp5, ecppack, Verilator, Icarus Verilog) and the Trellis timing
database are present. `build/`
holds every output.

Runs outside CI:

| Command | What it does |
|---|---|
| `make full` | place and route of both variants on seeds 1 to 4, then the report, crossing and hold checks and packing of each run, and the quality runs |
| `tools/run_quality.sh` | model detection, false-alarm and motion figures on the full sequence set |
| `make -f tb/tb.mk tb-<unit> FULL=1` | a unit testbench at the full frame sizes |
| `make -f tb/tb.mk tb-top-full` | the top-level testbench at full size |
| `python3 tools/faults/run.py --table tests/faults/faults.csv` | the planted-fault campaign alone |

## Status

The figures below come from the runs named in each row. Commit numbers refer
to this repository's history. The RTL of the newest commit is that of
d7af82b, on which the place-and-route figures were made.

| Item | State | Figure and source |
|---|---|---|
| Specification, interface, pin plan, review table | written | `doc/` |
| Pin plan and LPF, one pinout for both variants | met | 144 of 259 pins; `tools/check_constraints.py` passes and fails on each of 55 bad inputs |
| Bit-exact C model | written | 61 unit cases pass, 1 listed miss (`make model-test`) |
| Detection rate >= 0.9 on the model | met | A 0.982, B 0.985 (`runs/quality_defaults.rst`, model of 74ae77c) |
| False-alarm rate <= 0.1 on the model | met | A 0.009, B 0.002 (same run) |
| Motion within 0.5 px on >= 95 % of frames | met | 100 % in A and B, worst 0.109 and 0.160 px (same run) |
| RTL of both variants at full size | built | lint clean; every unit matches the model in its unit testbench |
| Top-level testbench against the model | passing | 18 of 18 CI scenarios on the small geometries in the `make test` run of d7af82b; a 4-frame full-size A run on the RTL before c87a0db passed |
| Latency <= 50 ms | met in simulation for A | worst 24.2 ms over 4 lists of that full-size A run; B not simulated at full size; budget 35.8 ms (A) and 32.9 ms (B) in the specification |
| Camera loss flagged within two frames, resume on the next whole frame | met in simulation | scenarios `camera_stop_line300`, `sync_stop_phases`, `short_frame_then_whole` |
| Unit timing out of context, a third above each clock | met | `runs/unit_timing.rst`; register file, receiver and list port timed again at acf2a42 (`runs/host_port_size.rst`) |
| Place and route of variant A, seeds 1 to 4 | routed, timing not met | d7af82b seed 4: pix 88.86 and sys 92.11 MHz against 89.29 and 125 fail; fit 81.39, vid 87.70, cam0 110.02, cam1 98.26, eth_rx 184.54 MHz pass; fit, video and camera clocks pass on all four seeds (`runs/pnr_second.rst`) |
| Place and route of variant B, seed 1 | routed, timing not met | d7af82b: pix 73.65, fit 67.48, sys 82.57 MHz fail; vid 85.24, cam0 99.16, cam1 87.28, eth_rx 185.94 MHz pass; 57,825 logic cells, 51,496 registers, 148 EBR, 57 multipliers (`runs/pnr_second.rst`) |
| Clock-crossing bounds on a routed design | met | every row and reset arrival within its bound on A seed 4 and B seed 1 of d7af82b |
| Hold on a routed design | incomplete | no same-clock input at or below zero (worst +0.237 ns in A, +0.372 ns in B); ten ODDRX1F inputs have no database figure, so the check ends with code 2; clock skew not modelled |
| Bitstream | packed, not kept | A seed 4 and B seed 1 of d7af82b, both failing timing |
| Planted faults | caught | 4 of 4 (`tests/faults/faults.csv`, faults stage of the d7af82b run) |
| Widened variant B (R = 13) | specified, not built | sizes in the specification; the matcher builds at R = 13 |

The requirements estimated 42,000 and 55,000 LUTs. The measured figures are
41,403 logic cells for A and 57,825 for B at d7af82b, where one fitter serves
both channels of B. The design is neither padded nor cut to reach the
estimate.

The `make test` run of commit d7af82b passed all 21 stages in 14.3 minutes
on this machine, with eight place-and-route runs going at the same time and
warm testbench builds. Synthesis of both variants, the longest stage, ran
again in the background because the RTL had changed. Commit 6c318eb fails
its register testbench, because its register map still clamps
`fit_hypotheses` at 65,535; a295cd3 corrects it.

## Known issues

- Timing is not closed. Variant A misses the pixel clock on every seed (best
  88.86 of 89.29 MHz) and the system clock (best 92.11 of 125 MHz). Variant
  B, routed on seed 1, misses the pixel (73.65), fit (67.48 of 69.44) and
  system (82.57) clocks. Routing is 75 to 90 percent of every worst path,
  and the spread between seeds of one commit is as large as any change
  made late in this work; register stages into the pair buffer and the
  shared fitter were tried and taken out again. The next fixes named in
  `runs/pnr_second.rst` are the crossing reset that the SDRAM write FIFO
  uses in its address logic and the frame writer's input logic.
- Variant B routes only narrowly. Seed 1 of d7af82b routed; seed 2 and a
  heap placer run stopped at 7 and 3,802 overused wires, and 644 more
  registers made seeds 1 and 2 fail as well.
- Variant B routed only after one fitter was made to serve both channels.
  Router2 did not converge on eight runs with a fitter per channel, even
  with the three large resets moved onto global networks, and a router1 run
  was stopped unfinished. The shared fitter lengthens the latency budget of
  B by one fit, to 32.9 ms at 1,024 hypotheses and 48.1 ms at the clamp of
  4,096, which departs from the planned unit list and is recorded in the
  specification.
- The hold check ends incomplete, because the timing database gives no hold
  time for the ODDRX1F transmit registers, and it does not model clock
  skew. The I/O timing of the pins was not checked against the interface
  timing budgets.
- The Ethernet host port and register bus takes 5,392 logic cells and 4,878
  registers, synthesized module by module, against the 3,800 LUTs of the
  requirements' estimate (`runs/host_port_size.rst`). The largest parts are
  the register read multiplexer, about 1,000 LUT4, and the transmitter's
  header register.
- The model test `matcher_subpixel_shift` fails and is listed as a known miss.
  The SAD parabola of 9 x 9 blocks on smooth texture gives sub-pixel errors up
  to 13/16 pixel against the test's bound of 2/16. The motion bar is still met
  because the fit averages many pairs.
- The diagonal pans of the quality set miss a 24-pixel uniform mover at 1
  pixel a frame (17 frames in each variant), and the zoom sequence of A has
  22 false alarms that were not examined.
- The CI sequence set has no mover at 1 pixel a frame, so the CI quality stage
  does not see the slow-mover misses of the full set.
- The generator regenerates frames when the sequence file or the generator is
  newer than them, by date, not by content.
- Video out is partial. It draws only the first eight boxes of a list, and no
  test checks box placement against the displayed frame (review row R10).
  Sensor I2C, the MDIO master and ARP requests from the detector are not
  built; ARP replies are.
- The label table cannot overflow at the variants' table sizes, so overflow is
  tested only on reduced tables.
- A frame that starts less than 49 pixel clocks after a frame in flight at a
  reset ended could be handed to the fitter as a new frame. Camera blanking
  makes this unlikely, but the specification does not rule it out.
- After 15 bad frames in a row, the slot of the newest good frame is
  overwritten while video out may still show it.
- An out-of-range fast camera clock ends frames bad but sets no loss cause.
- Bursts discarded at a port reset are not counted, although the
  specification asks for a count. A partly written burst can remain in SDRAM
  after a pixel-domain reset.
- The top-level testbench takes 4 to 6 minutes with its scenarios side by
  side, and synthesis of both variants about 15 minutes in the background,
  so a CI run from a fresh clone is near its twenty-minute aim. The
  top-level testbench is two-state, so unknown values after reset are not
  seen; the four-state Icarus run of the whole design was not made.
- Coverage of the RTL lines, the smoke test on the synthesized netlist and
  the full-length runs at the stated rates were not run.
- Several unit test harnesses repeat the shell's wiring of their units
  instead of sharing it, so a wiring change in the shell must be copied to
  them by hand.
- The static placer did not finish the pair buffer alone, whose dual-clock
  block RAM kept its overlap; it was timed with the heap placer.
- Every interface timing budget rests on assumed figures, and no board
  exists.
