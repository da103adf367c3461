.. ---------------------------------------------------------------------------
.. reset_tree_branches.rst   branch level of the domain reset trees
.. ---------------------------------------------------------------------------

==========================================
Branch Level of the Domain Reset Trees
==========================================

1 Cause
=======

Each domain reset synchronizer drives the reset stage of every unit of its
domain, one register beside each unit, all over the device. The path from
the synchronizer's output to the asynchronous reset (LSR) of each stage is a
path of one clock, which nextpnr times against one period. On the full
device it has become the worst path of the system clock on several runs,
from ``reset_sys`` at (20,21) to the SDRAM controller's stage at (120,21),
with 8.71 ns of routing against 8.00 ns. In variant B it was once the worst
path of the pixel clock, from ``pix_reset`` to a list port's stage, with
11.6 ns of routing against 11.20 ns. The net crosses the die and has tens of
loads.

2 Plan
======

One branch level is inserted between a synchronizer and its stages. The
synchronizer drives a few branch stages (``mtd_reset_branch``, the same
register as a reset stage under its own name), one in each placement region
of the shell that holds stages of its domain, and every unit stage of the
domain takes its reset from the branch of its region. A unit stage is then
two registers from its synchronizer, so every unit of a domain still leaves
reset in the same clock, one clock later than before. Each hop
(synchronizer to branch, branch to stage) is a path of one clock that is
bounded by one period.

The branch is named after its region, ``shell.reset_branch_<region>_<domain>``,
so one name prefix per region (``shell.reset_branch_sdram_`` and so on) can
hold it in that region. The channel cores make their own branches of the
pixel reset, the pixel side and the fit side of the fit crossings inside
the core (``reset_branch_pix``, ``reset_branch_pixfit_pix``,
``reset_branch_pixfit_fit``), which the region prefix of the core already
covers. The segmenter's two stages take the core's pixel branch, so they end
at the same depth as every other pixel stage.

The domains with few stages keep one level. These are the video clock (5
stages in the video and SDRAM regions), the Ethernet receive clock (1 stage)
and each camera clock (1 stage each).

The crossing check accepts a stage reset from a branch of its own clock
that is reset straight from a listed synchronizer, bounds both hops, keeps a
branch's loads to stages, and fails a branch fed from anything else, a stage
that is two branches deep, and a synchronizer whose stages lie at different
depths. Its cases gain a good two-level tree (the base case), a stage reset
from a branch of another clock, a branch that feeds a unit register and a
stage three levels deep.

The crossing resets of the capture, the receiver, the list ports and the
write ports take the OR of the stages of their two sides. Both sides of each
still come from the same OR, so both still enter reset together and neither
leaves it before both stages have released. The release order of the two
sides is to be checked against the crossing list (section 2.1) and the
specification (section 3.2) after the change.

The planned structure is listed below, with the stage counts taken from the
RTL of 920e3be. Variant B has two channel cores.

================================  ==========  ===================  =====================================================  ========
Synchronizer                      Stages      Loads before         Branches after (stages each)                           Depth
================================  ==========  ===================  =====================================================  ========
``sync_sys`` (sys_clk)            21          21 stages            host 13, sdram 5, camera0 1, camera1 1, video 1         1 to 2
``sync_core_sys`` (sys_clk)       10          10 stages            host 5, sdram 4, video 1                                1 to 2
``sync_vid_sys`` (sys_clk)        3           3 stages             sdram 1, video 2                                        1 to 2
``sync_core_pix`` (pix_clk)       29 + 9/ch   all stages           host 8, camera 3 each, writer 4 each, sdram 6,          1 to 2
                                                                   video 1, one in each core (9)
``sync_pixfit_p`` (pix_clk)       2/ch        2 a channel          one in each core (2)                                   1 to 2
``sync_pixfit_f`` (fit_clk)       3/ch        3 a channel          one in each core (3)                                   1 to 2
``sync_vid`` (vid_clk)            5           5 stages             unchanged                                              1
``sync_eth`` (eth_rx_clk)         1           1 stage              unchanged                                              1
``camera[<c>].sync_cam``          1           1 stage              unchanged                                              1
================================  ==========  ===================  =====================================================  ========

3 Fix
=====

The branch is ``mtd_reset_branch`` in the crossing primitives, the register
of ``mtd_reset_stage`` under the name ``branch_stage``, with its hierarchy
kept so that synthesis cannot merge the branches of one domain. The shell
holds 17 branches and each channel core 3, so variant A has 20 and B 23.
The branches of the shell and the prefix that holds each in its region are
listed below. The core branches are ``channel[<c>].core.core.reset_branch_pix``,
``_pixfit_pix`` and ``_pixfit_fit``, inside the prefix of the core's region.

=========  ================================  ==============================================
Region     Prefix                            Branches (domain reset)
=========  ================================  ==============================================
camera0    ``shell.reset_branch_camera0_``   ``_sys`` (system), ``_pix`` (pixel)
camera1    ``shell.reset_branch_camera1_``   ``_sys``, ``_pix``
writer0    ``shell.reset_branch_writer0_``   ``_pix``
writer1    ``shell.reset_branch_writer1_``   ``_pix``
sdram      ``shell.reset_branch_sdram_``     ``_sys``, ``_core_sys``, ``_vid_sys``, ``_pix``
host       ``shell.reset_branch_host_``      ``_sys``, ``_core_sys``, ``_pix``
video      ``shell.reset_branch_video_``     ``_sys``, ``_core_sys``, ``_vid_sys``, ``_pix``
=========  ================================  ==============================================

The four capture stages of each camera stream take the camera branch for
stages 0 and 1 and the writer branch for stages 2 and 3, and the writer's
two output slices take the writer branch and the SDRAM branch, by the end of
the path that each lies at. The camera's system-side stage and the I2C
master of video out are the only stages of their branches.

The crossing resets that pair stages of two sides (crossing list, section
2.1) were traced in the RTL. Each side of every crossing reset still takes
its own synchronizer of the OR of both sides' stages (X10 to X17, X59, X60)
or a stage of a synchronizer of the OR of both raw resets (the video port,
the video select, the underflow count and the good-frame crossing), so both
sides still enter reset together and neither leaves it before both raw
resets have ended. Neither the crossing list nor the specification states
an order in which the two sides leave reset, and the design relies on none.
The release times move as follows, counted from the end of the raw reset at
nominal frequencies.

* A system or pixel stage releases one clock of its domain later than
  before (32.0 instead of 24.0 ns for sys_clk, 44.8 instead of 33.6 ns for
  pix_clk). Where both sides are branched (list ports, write ports, the
  good-frame crossing) both move by one own clock.
* The camera side of the capture crossings (X10, X12) and the receive side
  of the receiver (X14) keep one level. In a camera reset alone the pixel and
  system stages stay released, so nothing changes. In a pixel or system
  reset the OR now falls one pixel or system clock later when the branched
  side is the later one, and both sides of the pair follow it.
* The drop count of the receiver (X52) takes the system-side stage of the
  receiver and is released one system clock later.
* The video crossings keep the video side at one level and move the system
  side to two. The system side leaves reset 4 system clocks (32.0 ns) after
  the raw reset ends instead of 3 (24.0 ns), and the video side still after
  3 video clocks (40.4 ns), so at the nominal phase the system side still
  leaves first, 8.4 instead of 16.4 ns earlier. The order already depends on
  the phase of the two unrelated clocks.

4 Runs
======

The structure was checked on the synthesized netlists, flattened with
``yosys -p "read_json build/<v>/synth.json; hierarchy -top mtd_top;
setattr -unset keep_hierarchy mtd_top/t:mtd_shell; setattr -mod -unset
keep_hierarchy mtd_shell; flatten; write_json ..."``, by following the reset
of every ``mtd_reset_stage`` back to the register that drives it. The
figures are listed below for the commit that follows the plan. Every stage
of a branched domain is two registers below its synchronizer and every
other stage one, with no exception.

===================  ===============  ===============  ======================
Synchronizer         Stages A         Stages B         Depth
===================  ===============  ===============  ======================
``sync_sys``         21               21               2
``sync_core_sys``    10               10               2
``sync_vid_sys``     3                3                2
``sync_core_pix``    38               47               2
``sync_pixfit_p``    2                4                2
``sync_pixfit_f``    3                6                2
``sync_vid``         5                5                1
``sync_eth``         1                1                1
``sync_cam`` (each)  1                1                1
===================  ===============  ===============  ======================

Both variants were synthesized with ``make -f flow/flow.mk VARIANT=<v>
BUILD=build/<v> synth`` and the RTL of 920e3be with the same yosys command
in a separate folder. The counts come from ``python3 tools/control_sets.py
build/<v>/synth.json`` and are listed below.

==============================  ==========  ==========  ==========  ==========
Synthesized                     A before    A after     B before    B after
==============================  ==========  ==========  ==========  ==========
Flip-flops                      33,325      33,345      49,400      49,423
Asynchronous reset              10,647      10,667      13,450      13,473
Reset from a register           11,903      11,923      14,870      14,893
Control sets                    983         1,003       1,331       1,354
Reset nets                      248         268         308         331
==============================  ==========  ==========  ==========  ==========

The flip-flops rose by exactly the branches, 20 in A and 23 in B, and each
branch adds one reset net and one control set. The loads of the system
synchronizer fell from 21 stages to 5 branches, and those of the pixel
synchronizer from 38 stages in A and 47 in B to 7 shell branches and one
branch a core.

The following were run on the RTL of the fix and passed: ``make lint``
(both variants), ``python3 tools/check_crossings.py --self-test`` (27 of 27
cases as expected, 6 of them new), ``make -f tb/tb.mk tb-control``,
``tb-regbus``, ``tb-core-pipeline``, ``tb-pair-buffer``, ``tb-segmenter``,
``tb-top`` (S 19 of 19 and T 9 of 9 scenarios, two at a time) and
``tb-fourstate`` (S and T, no unknown value on 554 and 733 signals). The four-state run did not build at
920e3be, because Icarus reported 24 elaboration errors at the frame
writer's word and burst nets, which the shell used ahead of their
declaration. The declarations were moved above the writer, which changes no
logic, and the run then passed. The reset scenarios of the top-level
testbench (``reset_cam0``, ``reset_pix``, ``reset_eth_rx``, ``reset_vid``,
``reset_sys``, ``reset_cam1``, ``reset_fit``) passed without a change of
expectation.

5 What Failed or Went Unchecked
===============================

The change itself ran no place and route. Commit 4de5b18 then gave each
shell branch the region of its stages, and the routed runs of sets 5 and 6
of the sixth pass measured the hops on four designs, every one within one
period (``runs/pnr_sixth.rst`` section 6). The review of the change found
two gaps in the crossing check's rules, listed as rows B2 and B3 of the
review table with their tests not built. The structural depth count above is a one-off script that is not
part of the repository. The slow top-level scenarios, the full-size
top-level runs and the netlist smoke test were not run. The unit
testbenches of the core pipeline and the segmenter instantiate the units
with their own synchronizers, so they do not see the branch of the core.
