.. ---------------------------------------------------------------------------
.. floorplan.rst   placement regions and shell lock of both variants
.. ---------------------------------------------------------------------------

==========================================
nuoro-mtd Floorplan
==========================================

1 Regions
=========

Both variants are placed with the same shell regions and the same shell
lock, and each channel core takes a region of its own. The regions are
those of ``flow/floorplan.py``. Each region is one rectangle of device
tiles, columns x from 0 at the left edge to 126 at the right edge and rows y
from 0 at the top edge to 95 at the bottom edge, with both ends included.
Logic tiles lie in columns 2 to 124 and rows 2 to 93, except the block RAM
rows 22, 46, 70 and 82 and the multiplier rows 10, 34 and 58. Each logic
tile holds four slices, which give 8 LUT4, 8 flip-flops and 2 distributed
RAM write ports. A region is one rectangle because the placer's refinement
searches for a cell's next bel within three tiles of its position clamped
into the bounding box of the region, so a cell pushed into the gap of a
region of two rectangles would search that gap without end.

The device is divided in rows. The host port and video out take the rows
above block RAM row 22, beside the Ethernet and video banks of the top
edge. The channel cores take the rows below it, and the two channels of
variant B take the left and the right part of those rows. The SDRAM
controller and its ports take the columns beside the SDRAM banks of the
right edge over the whole height, and the frame writers take the middle
columns between the cameras and the SDRAM. The cameras take no region
(section 5.1). Camera 0 has its balls on bank 7 in rows 20 to 44 of the left
edge and camera 1 on bank 6 in rows 47 to 71, the SDRAM on banks 2 and 3 in
rows 11 to 83 of the right edge, Ethernet on bank 0 in columns 49 to 65 of
the top edge and video out on bank 1 in columns 69 to 112.

The regions are listed below. A cell takes the region of the first entry
whose instance prefix starts its name, in the order of the table.

==========  ========  =================  =============================================================
Region      Variants  Tiles x0 y0 x1 y1  Units (instance prefixes)
==========  ========  =================  =============================================================
writer0     A, B      60 23 100 45       frame writer of camera 0 (``shell.camera[0].writer.``)
writer1     A, B      60 45 100 80       frame writer of camera 1 (``shell.camera[1].writer.``)
sdram       A, B      90 0 126 95        write, segment and video read ports, arbiter, controller
                                         and PHY (``shell.write_port[``, ``shell.segment_port[``,
                                         ``shell.video_port.``, ``shell.arbiter.``,
                                         ``shell.controller.``, ``shell.phy.``)
host        A, B      0 0 90 20          register file, receiver, transmitter, status builder,
                                         events, list ports, register bus stages, camera health,
                                         MDIO master, frames-without-bank counts, detection
                                         datagram gates and time synchronizer
video       A, B      40 0 126 20        video out, video output registers, channel selection,
                                         newest-good crossing, video enable synchronizer and the
                                         transmitter's I2C master (``shell.i2c[2].``)
core        A         0 23 126 95        the channel core (``channel[0].core.``)
channel0    B         0 23 70 95         channel 0 core: matcher, pair buffer, fitter, motion unit,
                                         segmenter and port stages
channel1    B         56 23 126 95       channel 1 core, the same units
==========  ========  =================  =============================================================

The regions of the top rows end at row 20, two rows above block RAM row 22,
and writer 0 starts at row 23, below it. Row 21 lies in the hold band of the
block RAMs of row 22 (section 5.2), and the block RAMs of the list ports,
the transmit buffer, video out and writer 0 are held in row 22 by the lock.
A register of these units that fed its block RAM from row 21 could not
always be moved out of the band in the dense rows of the host. The block
RAMs of these units take a second rectangle, their columns of row 22, so
that a run without the lock also finds sites for them.

The regions overlap. The host region shares columns 40 to 90 of rows 0 to
20 with the video region, and the video and SDRAM regions share columns 90
to 126 of rows 0 to 20. The two writer regions share row 45 and reach into
the SDRAM region in columns 90 to 100. The channel regions of variant B share
columns 56 to 70, and channel 1 shares columns 90 to 126 with the SDRAM
region. The core regions overlap the writer and SDRAM regions, so core
cells fill what the shell leaves free there, but no core cell is placed in
the rows of the host and video units.

The following shell cells are in no region: the PLL, the global buffers, the
domain synchronizers and reset stages of the shell, the capture, reset
synchronizer, reset branches and sensor I2C master of each camera, the four
capture stream stages and the two word and burst slice stages of each
camera, the time base, the geometry and time-out copies, the underflow count
and the board status counter. The first-use records of the configuration
take no region either, because their pixel side follows the camera stream
and the register file reads their system side. The register file's
configuration crossings to the channels (``shell.registers.crossing[``)
take no region although the host prefix starts their name, because in the
host region they stretched from the register file to the channel's side of
the host region. A cell in no region can be placed anywhere, and a shell
cell of them with a stable name is still held by the shell lock (section
4). The I/O cells and I/O registers are placed at their balls by the
constraint file.

1.1 Reason for the Division in Rows
-----------------------------------

Until release 1.0 the shell regions reached from the top edge to row 40 and
the channel regions covered the whole width, channel 0 in rows 0 to 68 and
channel 1 in rows 27 to 95. Channel 0 then needed block RAM row 22 and
multiplier rows 10 and 34, inside the shell's rows, and the router's
overuse of variant B gathered where channel 0's segmenter back end and
fitter solver lay among the host and video units (place-and-route record
of release 1.0, section 4.2). No seed of B routed in the release run.

The channels now take the block RAM rows 46, 70 and 82 and the multiplier
rows 34 and 58, which hold 156 block RAMs and 104 multipliers against the
132 and 74 of the two channels of B. Each channel of B takes about half of
each of these rows. The shell's rows hold no core cell, and the channels of B
meet in columns 56 to 70 only. Every one of the 16 closure runs of this
floorplan routed, against 2 of 8 in the release. The runs are in the
seventh place-and-route record.

2 Region Sizes
==============

The size of each region follows from its coordinates. A region of columns
x0 to x1 and rows y0 to y1 holds the logic tiles of the columns in 2 to 124
times the rows in 2 to 93 that are not block RAM or multiplier rows. Its
block RAM and multiplier sites are those that nextpnr-ecp5 places in the
same tiles, with the block RAM row of the host and video regions added. The
sizes are listed below. The site counts are those that
``python3 tools/region_sites.py`` prints, which has nextpnr-ecp5 0.11 count
the bels of each region of ``flow/floorplan.py`` on the LFE5U-85F, run on
the regions of this document.

==========  =======  ====  ===================  ======  ==========  ======  ======  ======
Region      Columns  Rows  Rows left out        Tiles   LUT4 or FF  EBR     MULT    Device
==========  =======  ====  ===================  ======  ==========  ======  ======  ======
writer0     41       22    34                   902     7,216       18      17      8.6 %
writer1     41       33    46, 58, 70           1,353   10,824      36      17      12.9 %
sdram       35       85    all seven            2,975   23,800      56      42      28.5 %
host        89       18    10                   1,602   12,816      38      38      15.3 %
video       85       18    10                   1,530   12,240      36      36      14.6 %
core        123      66    34, 46, 58, 70, 82   8,118   64,944      156     104     77.6 %
channel0    69       66    34, 46, 58, 70, 82   4,554   36,432      87      60      43.6 %
channel1    69       66    34, 46, 58, 70, 82   4,554   36,432      84      56      43.6 %
==========  =======  ====  ===================  ======  ==========  ======  ======  ======

The tiles are the product of the columns and the rows, and each tile gives
8 LUT4 and 8 flip-flops. The device column is the share of the device's
10,455 logic tiles. The host and video regions together hold the 8,452
LUT4 and 7,655 flip-flops of their units in variant A at about half of
their 2,214 tiles, and each channel of B fills about 60 percent of its
region with its 22,070 LUT4 before the shell cells that share it. The
pre-place step prints, for every run, the cells that each region receives
and its sites of each type, and it stops the run when a region has fewer
sites of a type than cells.

3 Assignment
============

``flow/floorplan.py`` is run by nextpnr-ecp5 with ``--pre-place``, after
packing and before placement. It first applies the shell lock (section 4),
then creates the regions and constrains to its region every logic, RAM and
multiplier cell (TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW, DP16KD, MULT18X18D,
ALU54B) whose hierarchical name starts with one of the region's instance
paths and that the lock does not hold. The I/O cells and the PLL are placed
by the packer, and the global buffers by the packer's global promotion.

The packer places some cells as one macro. A carry chain is joined by FCO
to FCI, a register shares its slice with the LUT that drives its DI input,
and a distributed RAM shares three slices with its write port and two
placeholder LUTs (``$RAMW_BLOCK0``, ``$RAMW_BLOCK1``) that have no
connection and are joined to the write port by name. Some cells of a macro
are named by the packer (``$nextpnr_CCU2C_...``) or after a net of another
unit. A macro whose cells take two regions can never be placed, so the
cells joined by those ports are grouped and every cell of a group takes the
region that most of its named cells have.

The script stops the run when a region receives no cell, so a renamed
instance cannot leave a unit outside the plan unnoticed. It also stops the
run when a region has fewer bels of a type than cells of that type to place,
because the legaliser would search such a region without end. It prints
each region's locked cells, its free cells and its bels by type.

4 Shell Lock
============

4.1 Contents
------------

``flow/shell_lock.txt`` holds the sites of the shell's cells in a routed
reference design of variant B. It is generated by
``tools/make_shell_lock.py`` and names the command and the reference run in
its header, with the count of held cells of each type. The shell is every
cell under ``shell.``, the top-level I/O cells and I/O registers, the PLL
and the global buffers, with every cell of a macro that holds one of them.

A cell is held when its name is stable between the variants. Yosys names a
mapped cell after the net at one of its ports, and a name is stable when it
comes from an RTL register, net or instance, that is when it has at most one
cell-and-port step of the automatic naming (``count_TRELLIS_FF_Q_3``,
``line_start_LUT4_Z``) and no dollar sign except in a suffix that names a
part of an instance (``$tr_io``, ``$IOL``, ``$DPRAM_COMB0``, ``$RAMW_SLICE``,
``$CCU2_COMB1``, the ``$gbuf$`` prefix of a global buffer). A macro is held
whole or not at all. The lock writes every cell of a macro that has at least
one stable cell, the stable ones by name and the others as a path of link
steps from the first stable cell (the anchor). A path step ``P>Q`` goes from
output P to the user's input Q and ``Q<P`` from input Q to the driver's
output P, and ``*n`` repeats a step n times.

Only the hard cells of the shell are held by default: the I/O buffers, the
I/O registers, the PLL, the global buffers and the block RAMs. The shell's
registers and LUTs are kept to their regions instead. A register held
without the LUTs around it, whose names synthesis generates and the lock
cannot hold, pulls its logic apart. The lock with the logic included took
the system clock of variant B from 131.75 MHz without a lock to 111 to 119
MHz, and no run of A routed with it (``runs/pnr_sixth.rst`` section 4).
``tools/make_shell_lock.py --logic`` still writes that lock.

The committed lock holds 287 cells from seed 3 of variant B at commit
2b86c45, placed without a lock, as its header states. Its cells are 144 I/O
buffers, 76 IOLOGIC and 39 SIOLOGIC cells, the PLL, 8 global buffers and 19
block RAMs.

4.2 Application
---------------

The pre-place step reads the lock named by ``MTD_SHELL_LOCK``, which
``flow/flow.mk`` sets from ``LOCK`` (``flow/shell_lock.txt`` by default,
``none`` for a run without lock). It resolves each entry to a cell of the
netlist, by name or by following its path from the anchor, and binds a
macro at locked strength only when every cell of the macro resolves to one
lock group of the same size and the sites keep the macro's shape: a
register in the slice and position of the LUT that drives its DI, a carry
LUT in the next position of its chain, and the cells of a distributed RAM
beside their write port. A cell that the packer has already placed is
compared with its lock site and listed when it differs. An I/O cell that its LPF constraint places is only
compared with its lock site and left to the placer's constraint step,
because that step stops on a cell that is already bound. Each bound cell is
marked with the attribute ``MTD_LOCK``, which the routed design keeps, and
the placer treats it as fixed.

The step then prints the number of entries and of held cells by type, and
it lists, and goes on without, the lock entries whose name or path does not
resolve, the macros that match the lock only in part or lose its shape, the
packer-placed cells off their lock sites, and the macros whose lock sites
are taken or give an invalid slice. These cells are left to their regions.
The figures of each run are in its run record.

4.3 Cells That Cannot Be Held
-----------------------------

The shell is synthesized as its own module in each image, but its netlist is
not identical between them, because synthesis maps the module in the
context of the whole design (specification, section 8.1). A cell whose name
is derived from a chain of cells that differs between the images has no
counterpart by name in the other image, so the lock cannot hold it, and a
macro that contains it cannot be held either. These cells are kept only to
their regions, or placed freely when they are in no region, and their sites
can differ between the images. Their counts are part of the shell check's
report.

4.4 Generation
--------------

A lock is made from a routed design of variant B that was placed without a
lock, so that its sites follow the regions of section 1 alone. The shell's
hard cells keep their names when the core RTL changes, so a lock stays
valid until the shell RTL or the regions change. The
procedure of the Makefile is listed below, for seed 1 and the commit
``<c>`` of the RTL that the lock is for.

1. Place and route variant B without a lock::

      make pnr-B-1 LOCK=none

   The run writes ``build/B/pnr_seed1.json`` and runs the report, region,
   crossing, hold and I/O timing checks and the packing on it.

2. Generate the lock from that design::

      make shell-lock REF=build/B/pnr_seed1.json \
          REFERENCE="variant B, seed 1 of commit <c> (make pnr-B-1 LOCK=none)"

   The target stops unless both REF and REFERENCE are given, and it
   rewrites ``flow/shell_lock.txt`` with the command and the reference in
   its header.

3. Place and route both variants with the lock, which is the default of
   ``LOCK``, and compare their shells::

      make pnr-A-1 pnr-B-1
      make shell-check SEED=1

   ``make pnr-all`` does the same for seeds 1 to 4, with the shell check of
   each seed once both images of the seed are routed.

The lock is committed with the RTL that it was made from. A change of the
shell RTL or of the regions needs a new lock when its entries then resolve
only in part. The row division of section 1 kept the lock of 2b86c45,
because every block RAM it holds lies in or beside the region of its unit
and every entry resolved in the runs of that division. The lock was not
made again from a run of the row division. The lock holds no logic cell, so the removal of the camera
regions left it whole. Every placement without routing of seeds 1 to 4 of
both variants with the floorplan of commit 4adfd25 held all 287 cells, with
no entry unresolved and no held cell off its site before placement.

5 Placer Behaviour
==================

Both variants are placed by the static placer of nextpnr-ecp5 0.11
(``PLACER_A`` and ``PLACER_B`` of ``flow/flow.mk``). With the row division,
the heap placer took 150 to 200 s an iteration to legalise A, and its
earlier placements of A left rows 72 to 95 almost empty (seventh
place-and-route record, section 2). The static placer's analytic solve does
not see the regions. Its strict legaliser, which gives every cell its
final bel, accepts a bel only when the cell's region contains it, both for a
single cell and for every cell of a macro (``legalise_placement_strict`` in
``common/place/placer_static.cc`` of nextpnr, read for this document). An
annealing refinement follows (``placer1_refine`` in
``common/place/placer1.cc``). How the heap placer treats the regions was
not read for this document.

The refinement moves single cells. It picks the target bel of the moving
cell inside that cell's region, and when the target bel holds another cell,
it binds that cell at the moving cell's old bel without testing the other
cell's region (``try_swap_position``). Where two regions overlap, or where
a cell in no region moves into a region, the displaced cell can land one or
two tiles outside its own region. This is the step that left 1 to 8 cells
outside their regions in every routed run of commit 2e6f401: each of them is
a single cell at the edge of a region that another region overlapped (the
merged system reset register at column 88 of the SDRAM region from column
90, which the host region overlapped at column 90; the camera 1 synchronizers
in row 39, where the camera 0 region reached row 50; the video port FIFO
cells at column 89, where the video region reached column 126). The
legaliser can also rip a bound cell that is not part of a macro from its
site and place it again nearby, because it tests only the macro membership
of the cell it displaces.

The pre-route step of ``flow/floorplan.py`` repairs both. Before routing it
moves every locked cell that is off its site back to it, first moving the
cell that took the site to the nearest free bel of that cell's region, and
it moves every single cell that lies outside its region to the nearest free
bel inside, keeping each move only when the slice stays valid. A single
register with a clock, enable and set/reset of its own may join no
half-used slice nearby, so after 2,000 such bels the step takes the nearest
slice that is wholly free. Before that fallback, the register bus's request
flag stayed one tile outside the host region on A seed 1 of a165465 and B
seed 3 of 344ba15. A cell of a macro is never moved by this step. It reports
every cell it moved and every cell it could not move.

5.1 Legaliser Stalls
--------------------

From the fifth set of runs of the sixth place-and-route pass, in which each
shell reset branch took the region of its stages, 5 of 12 heap placements of
variant A and one static placement of B stopped producing output in strict
legalisation for 25 to 45 minutes. No such stall occurred before the
branches had regions. Seeds 3 and 4 of variant A were placed again with
``--debug-placer``, which logs every cell that the heap legaliser places.
Both runs repeated their stall at the same iteration, 7 and 8, and the last
20,000 cells placed were all from the camera 0 region.

=========  ======================================================  ============
Seed       Cell placed again and again                             Placements
=========  ======================================================  ============
A seed 3   ``reset_cam_sys_cam.stages`` of camera 0                490
A seed 3   ``reset_cam_sys_sys.stages`` of camera 0                481
A seed 3   ``reset_branch_camera0_pix.reset``                      469
A seed 4   ``reset_branch_camera0_pix.reset``                      3,549
A seed 4   ``reset_branch_camera0_sys.reset``                      3,530
A seed 4   ``reset_cam_sys_cam.stages`` of camera 0                3,461
=========  ======================================================  ============

The table above counts the placements of the three most frequent cells in
the last 20,000 of each run. Each of these cells is a single flip-flop with
a clock and set/reset pair of its own, and a logic tile accepts a flip-flop
only where its clock and set/reset match those of the tile's other
flip-flops. The camera region holds registers of the camera, pixel and
system clocks with several crossing resets, and the legaliser clamps its
random search to the region. Each placement of one such cell displaced
another, which went back to the queue and displaced the first.

The camera branches were first taken out of the camera regions. With that
change alone, placements without routing (``--no-route``) of seeds 2 to 4 of
A and seed 1 of B ran to their end, seeds 3 and 4 of A through the
iterations where they had stopped and seed 1 of B through the static
legaliser, where it had stopped in set 6. Seed 1 of A, which had placed
before, then stopped at iteration 5 on the capture's own crossing
registers. Of its last 20,000 cells placed, 12,852 were of the geometry
handshake of camera 0, and the load registers of its geometry and abort
handshakes and the camera-side stage of its system crossing reset were each
placed about 3,500 times. These are system-clock and camera-clock registers
whose loads lie in the host and writer regions, so the solver's positions
clamped them to the region's edge.

The camera regions were therefore removed. The capture's input registers
are in the I/O logic at the balls, so its camera-clock logic stays beside
the bank without a region. With the committed floorplan, placements without
routing of seeds 1 to 4 of both variants ran through legalisation to their
end. The other shell regions hold units of one or two clocks, and no stall
was traced to them.

Regions of the transmitter (columns 36 to 62) and of the receiver (columns
44 to 80) in rows 0 to 20, inside the host region, were tried with the row
division, to keep the enable of the transmitter's 336-bit header register
and the receiver's reset short. With both, seeds 1 to 4 of both variants
stayed in the static placer's strict legalisation for about 8 minutes
without output and were stopped. With the transmitter's region alone, seeds
1 and 2 of both variants were still in legalisation when the same netlists
without either region had legalised A in under a minute, and they were
stopped as well. The static legaliser logs no cell, so the cells it placed
again were not identified, and both regions were dropped.

5.2 Hold Spacing
----------------

A register in the row just above a block RAM, from one column left of it to
three columns right, reaches the block RAM's inputs over a single pip. The
arrival of 0.465 ns then fails the hold check with the skew bound of
``doc/verification.rst`` section 3.4 on most block RAM inputs, and the next
shortest arrival, 0.692 ns, passes. The pre-route step of
``flow/floorplan.py`` therefore moves every register that drives a block RAM
input from that band, together with the cells of its macro, when its clock
is either clock of the block RAM. The port letter of the input does not give
its clock, because in the 36-bit mode the upper write data of port A enter
on the DIB pins. A register of the pair buffer that fed such a pin from the
band was left there on A seed 4 of 015015b, which failed the hold check by
0.225 ns.
It moves the macro whole by the nearest offset of up to 12 tiles at which
every target bel is free, legal, inside the region and out of the band. It
lists the macros that it moved and the registers that it left in a band.

A carry chain of a counter spans two tiles and often finds no such offset
in dense rows. The step then tries the nearest 40 offsets whose bels are
free or held by single cells, which it first moves to the nearest free bel
of their own region. A cell of a macro or of the lock is never moved aside.
In the runs of the first row division, whose host region ended in row 22,
the write address counters of both list port FIFOs and the transmit
buffer's read index were left in row 21, and A seed 2 failed hold by 0.000
ns on a list port block RAM address input. The regions of the top rows now
end at row 20 and writer 0 starts at row 23, so no register of their units
can be placed in the band of row 22.

A macro of one slice, such as a LUT and the register that it feeds, can
still find no free offset on its own slot in the dense core rows of B. On
B seed 4 of e0f3e27 two median filter registers of channel 1 were left in
the band of their block RAM, and one reached its address input over one
pip and failed the hold check by 0.090 ns. After both searches above, such
a macro therefore also tries the other three slice letters and the other
half of the slice at each offset.

5.3 Fan-out Centring
--------------------

A wire length placer leaves the driver of a wide net anywhere inside the box
of its loads, because every position there costs the same. The routed delay
to the farthest load then decides the path. In the closure runs of 015015b
the reset stages and wide enables lay 45 to 104 tiles from their farthest
load, and their paths took 8 to 9 ns of routing with no logic cell, the
worst system path of four of the eight runs.

The pre-route step therefore moves each register whose output has 24 loads
or more, alone or with the LUTs of its macro of up to 4 slice cells, toward
the point that minimizes its largest Manhattan distance to the loads of its
output and the drivers of its inputs. The clock and constant nets are left
out. A lone register takes any free register bel of the nearest tiles at
which the slice stays valid, and a macro moves whole by one offset, as in
section 5.2. The step tries the tiles within 20 of that point, best first,
and keeps a move only when it shortens the largest distance by 4 tiles or
more. Locked cells are never moved, and every move stays inside the cell's
region and out of the hold bands. A macro is taken when any of its
registers has 24 loads or more, and it is named by the first such register.

The step runs when ``MTD_CENTRING`` is ``on``, which ``flow/flow.mk`` sets
over the environment and the make command line. For the retry of a stalled
router (section 7) the watch sets ``off``, which leaves the step out, and
for the retry of a diverged router ``inputs``, which moves the first stages
of the input synchronizers alone. Any other value stops the run. The
self-test of the candidate choice (``python3 flow/floorplan.py
--self-test``, part of ``make congestion-test``) builds a macro of two
registers and expects the wide one to be taken whichever name comes first.

The first stage of an input synchronizer, fed straight from a ball, is moved
the same way. On B seed 3 of 015015b the placer had pulled camera 1's SDA
stage 148 tiles from its ball, and its arrival of 8.449 ns failed the
crossing check.

The figures of the runs with this step are in the eighth place-and-route
record (``runs/pnr_eighth.rst``).

6 Checks
========

``tools/check_regions.py`` reads a routed design, groups its cells as the
pre-place step does and fails when a cell of a region lies outside it, when
a locked cell (``MTD_LOCK``) is off its lock site, or when a region holds no
cell. It runs after every full-size place and route, and its self-test
(``make region-test``) builds passing and failing cases from the region
table.

``tools/check_shell.py`` compares the shell cells of a routed design of each
variant (``make shell-check``, seed 1 by default). It lists the counts of
identical, different and single-image cells by name and type, the cells held
by the lock in each image, the lock entries that do not resolve and the
shell cells that the lock does not hold. It fails when a held cell is off its
lock site or differs between the images, when an I/O cell, I/O register,
PLL, global buffer or block RAM differs or is not held, when a held cell
lacks the ``MTD_LOCK`` mark (a run without this lock), or when a shell cell
that the lock does not hold lies outside its region. ``make pnr-all`` runs it
for each seed once both images are routed, and its self-test
(``make shell-test``) is a stage of the test suite.

7 Runs
======

The runs of this floorplan and their figures are in the floorplan run
record (``runs/floorplan_lock.rst``) and the place-and-route run records,
the row division in the seventh (``runs/pnr_seventh.rst``).

Router2 runs with its timing-driven rip-up (``--tmg-ripup``), which lets it
take back the wires of a failing connection once the overuse is gone. On the
placements of 015015b it raised the system clock of B by 10 to 14 MHz, to
123.69, 124.94 and 125.41 MHz on seeds 1, 3 and 4. Router2 of nextpnr 0.11
goes on with the rip-up while any arc fails its slack, with no limit on the
iterations. B seed 2 reached zero overuse with 10 failing arcs and then
repeated the same iteration from 66 to 515, when it was stopped.

Every run of ``flow/flow.mk`` goes through ``flow/pnr_watch.py``, which
passes nextpnr's output on, writes the router's overuse at each iteration to
``build/<variant>/trend_seed<seed>.txt`` and stops the run by one of the
rules below. A stopped run writes no routed design, and its target fails,
except that a run with the rip-up whose router stalled or diverged is run
again without the rip-up, as the command asks with
``--retry-without=--tmg-ripup --retry-set=MTD_CENTRING=off
--retry-set-diverged=MTD_CENTRING=inputs``. The placement is deterministic,
so the second run places the design as the first did. A stalled run had
reached zero overuse, and its retry leaves the centring out and routes as
the flow of 015015b did, which routed every seed of both variants. A
diverged run keeps the input stages centred in its retry. The settings
were chosen from the runs of sets 10 and 11 (eighth place-and-route
record, sections 4 and 5). Without the rip-up but with every wide driver
centred, the placements of B seeds 2 and 3 of set 9 diverged. The retry of
A seed 2 diverged again without any centring and routed with the input
stages centred. The stalled B seed 3 routed and met every clock in its
retry without centring, and missed the system clock at 108.65 MHz with the
input stages centred. The first run's trend and log
are kept as ``trend_seed<seed>_first.txt`` and ``pnr_seed<seed>_first.log``,
and the outcome line of the second run's trend names both runs.

==========================  ================================================================
Rule                        Stop when
==========================  ================================================================
Router divergence           the overuse is at least 1,000 wires and twice the run's lowest,
                            10 or more iterations after the lowest
Router stall                the overuse has been zero for 20 iterations
Silence                     nextpnr writes no line for 90 minutes
==========================  ================================================================

The rules come from the 42 runs of the sixth pass whose router trend was
logged. Of the 22 runs that routed, none rose again to 1,000 overused wires
once its overuse had fallen below that, so the divergence rule stops none of
them. Of the 20 that did not route, the rule stops 16, 10 to 32 iterations
after their lowest. The other four, of the full lock of set 2, were stopped
by hand within 8 iterations of their lowest, before the rule could act. The
slowest legalisation step of a routed run of that pass took 76 s and the
slowest router iteration about 4 minutes on a loaded machine. With the row
division, the static legalisation of B ends 4.5 to 28 minutes after the
start of a run in the closure runs, and some runs of earlier sets stayed in
it for over 30 minutes (seventh place-and-route record, section 2). B seed 1
of f2fbe57 was stopped twice in its final strict legalisation after 30
minutes of silence, so the limit is 90 minutes. In the next set the same
run left the legaliser after 20.5 minutes (eleventh place-and-route record,
section 2). A run without the rip-up ends at the first iteration with zero
overuse, so only a stalled rip-up reaches the stall rule. The
self-test of the watch (``make congestion-test``) runs a converging trend,
which must end normally, and a diverging trend, a silent command, a failing
command and a stalled router, which must each fail. A stalled router with
``--retry-without`` and ``--retry-set`` must be run again without the
option and with the setting, and end normally, while without the setting
the stand-in diverges and the run fails. A diverged run with the option is
run again the same way. A retried run must leave the first run's trend and
log beside the second's, and a later run that is not retried must remove
them. A stop of the watch
itself, as when make is interrupted, stops nextpnr too, and the self-test
checks that the command's process has ended after the watch was stopped.

8 Limits
========

Because the analytic solve ignores the regions, a unit whose connections
pull it far from its region is moved there by the legaliser alone, one cell
at a time. Regions that split a macro between two regions stopped the
legaliser without end. This happened in the first runs of this floorplan,
before macros were grouped, and is the reason for the grouping of section 3.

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
The regions of commit 2e6f401 were widened after these trials. Tight shell
regions beside the banks, sized for an occupancy of 55 percent, were tried
again with the shell lock at commit ef47b1d and in the runs of the floorplan
run record, and none of those runs routed (fourth
place-and-route record, section 2). The flow therefore keeps the wide
regions of 2e6f401 with the two writer regions of section 1, which the
routed runs of commit ea20445 used.
