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
to this repository's history.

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
| Latency <= 50 ms | met in simulation for A | worst 24.2 ms over 4 lists of that full-size A run; B not simulated at full size; budget 35.8 ms (A) and 28.9 ms (B) in the specification |
| Camera loss flagged within two frames, resume on the next whole frame | met in simulation | scenarios `camera_stop_line300`, `sync_stop_phases`, `short_frame_then_whole` |
| Unit timing out of context, a third above each clock | met except two units | `runs/unit_timing.rst`; the detection list port and the register file miss 166 MHz |
| Place and route of variant A, seeds 1 to 4 | seeds 1, 2 and 4 routed, timing not met | best seed 4: pix 60.2 and sys 93.2 MHz against 89.3 and 125 fail; fit 96.7, vid 80.0, cam0 91.3, cam1 103.6 MHz pass; the fit clock fails on seed 1; seed 3 did not route (`runs/pnr_second.rst`, commit a295cd3) |
| Place and route of variant B | not routed | router2 does not converge on any of seven runs; lowest overuse 8,920 wires; placed at 64,959 logic cells, 58,369 registers, 148 EBR, 86 multipliers (`runs/pnr_second.rst`) |
| Clock-crossing bounds on a routed design | met for A | every row and reset arrival of variant A, a295cd3 seed 4, within its bound (`runs/pnr_second.rst`); B not routed |
| Hold on a routed design | incomplete for A | 90,058 same-clock inputs, worst slack +0.437 ns; ten ODDRX1F inputs have no database figure, so the check ends with code 2; clock skew not modelled |
| Bitstream | packed for A, not kept | seed 4 of a295cd3, which fails timing; B has none |
| Planted faults | caught | 4 of 4 (`tests/faults/faults.csv`, faults stage of the 38670b3 run) |
| Widened variant B (R = 13) | specified, not built | sizes in the specification; the matcher builds at R = 13 |

The requirements estimated 42,000 and 55,000 LUTs. The measured figures are
41,143 logic cells for A and 64,959 for B at a295cd3. The design is neither
padded nor cut to reach the estimate.

The `make test` run of commit d7af82b passed all 21 stages in 14.3 minutes
on this machine, with eight place-and-route runs going at the same time and
warm testbench builds. Synthesis of both variants, the longest stage, ran
again in the background because the RTL had changed. Commit 6c318eb fails
its register testbench, because its register map still clamps
`fit_hypotheses` at 65,535; a295cd3 corrects it.

## Known issues

- Timing is not closed. Variant A misses the pixel clock (best 63.3 of 89.3
  MHz) and the system clock (best 93.2 of 125 MHz) on every routed seed, and
  the fit clock on seed 1. Seed 3 did not route: router2 came down to 59
  overused wires and then rose again. Routing is 70 to 85 percent of every worst
  path. The pixel path runs from the camera capture at the device's left edge
  into the frame writer, which the placer puts by the SDRAM ports on the
  right and spreads over about 26 columns; one register stage between them
  was placed beside the capture and did not help. A writer kept together
  beside a chain of stages, or a placement constraint, is the next step.
- Variant B does not route. router2 lowers the overuse for 9 to 16
  iterations and then raises it on every run, with the length-2 and length-6
  wires 60 to 70 percent in use over the whole device. Three changes were
  tried: the heap placer instead of the static one, the three large resets
  on global networks (lowest overuse 8,920 wires) and router1, which was
  still running when this was written. The register stages and operand
  copies added for variant A's timing add about 2,600 registers to B and
  about doubled the lowest overuse. B has 77 percent of the logic cells in
  use against a planning estimate of 45,000, mainly because each fitter and
  each segmenter front end is larger than planned (`runs/pnr_second.rst`).
- The hold check ends incomplete, because the timing database gives no hold
  time for the ODDRX1F transmit registers, and it does not model clock
  skew. The I/O timing of the pins was not checked against the interface
  timing budgets.
- The register file misses its out-of-context target of 166 MHz (149.9 MHz
  before its write decode was moved a stage earlier; not timed alone since).
- The detection list port misses its out-of-context target of 166 MHz on the
  system clock by 2 to 9 percent, because Yosys maps the block RAM without its
  output register.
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
