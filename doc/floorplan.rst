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
camera0     A, B      0 12 18 45           camera 0 capture and its reset synchronizer
camera1     A, B      0 46 18 82           camera 1 capture and its reset synchronizer
sdram       A, B      104 31 126 95        SDRAM controller, arbiter, PHY and every port
host        A, B      19 0 66 30           register file, Ethernet receiver and
                                           transmitter, status builder, events, list
                                           ports, bus stages, camera health
video       A, B      67 0 126 30          video out, video reader and its crossings
core        A         0 0 126 95           the channel core
channel0    B         0 0 126 52           channel 0 core: matcher, pair buffer, fitter,
                                           motion unit, segmenter
channel1    B         0 53 126 95          channel 1 core, the same units
==========  ========  ===================  =================================================

The two channel regions of variant B lie one above the other, each beside
its own camera and each reaching the SDRAM controller on the right edge.
Each holds two rows of block RAM (rows 22 and 46, or 70 and 82), so each
channel has 104 EBR, and the DSP rows 10 and 34 or 58. The core region of
variant A is the whole device, so the core of A is placed where its
connections pull it. Regions may overlap, and a cell that is in no region
can be placed anywhere. The frame writers and the camera stream stages
between capture and frame writer are in no region, so the placer spreads
the stages along the path from the left edge to the core.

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
``common/place/placer_static.cc`` of nextpnr, read for this document). The
detailed placement that follows (``placer1_refine``) moves cells only
between bels that their regions allow.

``tools/check_regions.py`` reads each placed design, groups its cells as
the pre-place script does and fails when a constrained cell lies outside
its region or a region holds no cell. It runs after every full-size place
and route, and its self-test builds a passing case and failing cases from
the region table.

4 Limits
========

Because the analytic solve ignores the regions, a unit whose connections
pull it far from its region is moved there by the legaliser alone, one cell
at a time, which lengthens the legalisation. Regions that split a macro
between two regions stopped the legaliser without end. This happened in the
first runs of this floorplan, before macros were grouped, and is the reason
for the grouping of section 2.
