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

3 Runs
======

To follow: lint, the unit testbenches of the changed modules, the
top-level scenarios, the four-state run, the crossing check's self-test and
the synthesis of both variants.
