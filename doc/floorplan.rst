.. ---------------------------------------------------------------------------
.. floorplan.rst   placement regions of the shell and the channel cores
.. ---------------------------------------------------------------------------

==========================================
nuoro-mtd Floorplan
==========================================

1 Regions
=========

Both variants are placed with the same shell regions, and each channel core
takes a region of its own. The regions are rectangles of device tiles,
columns x from 0 at the left edge to 126 at the right edge and rows y from 0
at the top edge to 95 at the bottom edge, with both ends included. The shell
regions follow the banks of the pin plan. Camera 0 is on bank 7 (rows 20 to
44 of the left edge), camera 1 on bank 6 (rows 47 to 71), the SDRAM on banks
2 and 3 of the right edge, Ethernet on bank 0 (columns 49 to 65 of the top
edge) and video out on bank 1 (columns 69 to 112). The regions are listed
below.

==========  ========  ===================  =================================================
Region      Variants  Tiles x0 y0 x1 y1    Units
==========  ========  ===================  =================================================
camera0     A, B      0 0 30 50            camera 0 capture and its reset synchronizer
camera1     A, B      0 40 30 95           camera 1 capture and its reset synchronizer
sdram       A, B      90 0 126 95          SDRAM controller, arbiter, PHY and every port
host        A, B      0 0 90 40            register file, Ethernet receiver and
                                           transmitter, status builder, events, list
                                           ports, bus stages, camera health
video       A, B      40 0 126 40          video out, video reader and its crossings
core        A         0 0 126 95           the channel core
channel0    B         0 0 126 68           channel 0 core: matcher, pair buffer, fitter,
                                           motion unit, segmenter
channel1    B         0 27 126 95          channel 1 core, the same units
==========  ========  ===================  =================================================

Each shell region spans the side of the device where its pins are, from the
edge to about a third of the die, so a shell unit is kept on its side without
being packed into a corner. The channel regions of variant B overlap in rows
27 to 68. Channel 0 is kept out of the bottom quarter, where camera 1 enters,
and channel 1 out of the top quarter, where camera 0 and the host port are.
The region of channel 0 holds two rows of block RAM (rows 22 and 46) and three
rows of multipliers, and that of channel 1 three rows of block RAM and two of
multipliers. The core region of variant A is the whole device, so the core of
A is placed where its connections pull it. A cell that is in no region can be
placed anywhere. The frame writers and the camera stream stages between
capture and frame writer are in no region, so the placer spreads the stages
along the path from the left edge to the core.

2 Assignment
============

``flow/floorplan.py`` is run by nextpnr-ecp5 with ``--pre-place``, after
packing and before placement. It creates the regions and constrains to its
region every logic, RAM and multiplier cell (TRELLIS_COMB, TRELLIS_FF,
TRELLIS_RAMW, DP16KD, MULT18X18D, ALU54B) whose hierarchical name starts
with one of the region's instance paths. I/O registers, the PLL and the
global buffers are bound to their sites by the packer and take no region.

The packer places some cells as one macro. A carry chain is joined by FCO
to FCI, a register shares its slice with the LUT that drives its DI input,
and a distributed RAM shares its tile with its write port. Some of these
cells are named by the packer (``$nextpnr_CCU2C_...``) or after a net of
another unit. A macro whose cells take two regions can never be placed, so
the cells joined by those ports are grouped and every cell of a group takes
the region that most of its named cells have.

The script stops the run when a region receives no cell, so a renamed
instance cannot leave a unit outside the plan unnoticed.

3 Placer Behaviour
==================

The runs use the static placer of nextpnr-ecp5 0.11. Its analytic solve
does not see the regions. Its strict legaliser, which gives every cell its
final bel, accepts a bel only when the cell's region contains it, both for a
single cell and for every cell of a macro (``legalise_placement_strict`` in
``common/place/placer_static.cc`` of nextpnr, read for this document).
Detailed placement (``placer1_refine``) follows, and its handling of the
regions was not read.

The routed runs show that the regions are not held for every cell. The
region check of each routed run of commit 2e6f401 found 1 to 8 cells one or
two tiles outside their regions, among tens of thousands inside. Which step
moves them was not found. The check fails such a run.

``tools/check_regions.py`` reads each placed design, groups its cells as
the pre-place script does and fails when a constrained cell lies outside
its region or a region holds no cell. It runs after every full-size place
and route, and its self-test builds a passing case and failing cases from
the region table.

4 Limits
========

Because the analytic solve ignores the regions, a unit whose connections
pull it far from its region is moved there by the legaliser alone, one cell
at a time. Regions that split a macro between two regions stopped the
legaliser without end. This happened in the first runs of this floorplan,
before macros were grouped, and is the reason for the grouping of section 2.

Tight regions were tried first and are listed below with their effect on
seed 1 of commit 8ac5b93. Each shell region then covered only the tiles
beside its banks, and the channels of variant B took the upper and lower
halves of the device.

=======  ====================================  ====================================
Variant  Tight regions                         Effect
=======  ====================================  ====================================
A        host 19 0 66 30, video 67 0 126 30,   4,447 overused wires at router
         sdram 104 31 126 95, cameras 0 to 18  iteration 13, against 1,249 at
                                               iteration 11 for d7af82b without
                                               regions. The run was stopped.
B        the same, channels in rows 0 to 52    legalisation took 21 minutes and
         and 53 to 95                          left 828,123 HPWL, against 542,401
                                               for d7af82b with one shared fitter
                                               and 810,198 to 832,616 for the
                                               earlier fitter per channel without
                                               regions, which never routed. The
                                               run was stopped in detailed
                                               placement after 28 minutes.
=======  ====================================  ====================================

The analytic solve mixes the two channels of variant B over the whole
device, so halves moved about half of each channel's cells across the die.
The regions of section 1 replaced the tight ones for every later run.
