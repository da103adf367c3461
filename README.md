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
| `doc/specification.rst` | design, formats, arithmetic, budgets |
| `doc/interface.rst` | datagrams, registers, concurrent requests |
| `doc/pin_plan.rst` | pins, banks, I/O standards, clock pins |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `doc/verification.rst` | sequence generator, scorer and quality bars |
| `doc/sdram_timing.rst`, `doc/camera_timing.rst`, `doc/ethernet_timing.rst` | interface timing budgets |
| `doc/crossings.rst` | clock crossings and their delay bounds |
| `runs/` | records of the runs that decided something |

## Build and test

The test command is

    make test

which runs the stages listed in `tests/stages.txt` and ends with one line
`N passed, N failed`. CI calls it through `.ci/run`, which installs the
Debian packages it needs and checks that the EDA tools of the machine image
(Yosys, nextpnr-ecp5, ecppack, Verilator, Icarus Verilog) are on the path.
`build/` holds every output and may be a link to a cache folder.

The full-size runs are outside CI:

    make full            # place and route of both variants on four seeds, quality runs
    tools/run_quality.sh # model quality figures on the synthetic sequence set

## Status

STATUS_PLACEHOLDER

## Known issues

KNOWN_ISSUES_PLACEHOLDER
