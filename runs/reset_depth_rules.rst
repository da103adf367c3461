.. ---------------------------------------------------------------------------
.. reset_depth_rules.rst   reset depth and tree rules of the crossing check
.. ---------------------------------------------------------------------------

==================================================
Reset Depth and Tree Rules of the Crossing Check
==================================================

1 Cause
=======

The crossing check compared the depths of the reset stages within one
synchronizer only. A pixel-side fit synchronizer that drove its stages
directly beside the pixel synchronizer with its branches would have passed,
and the pair buffer would have left reset a clock before the matcher. The
check also kept the loads of a domain synchronizer to its tree only when the
synchronizer fed at least one stage, so a camera or receive synchronizer
rewired straight to its unit would have passed. These are rows B2 and B3 of
the design review (section 2).

2 Fix
=====

The crossing list now names each kind of reset synchronizer in its structure
column. X1 to X9 are domain reset synchronizers, X51 is a unit reset
synchronizer and every other reset synchronizer releases a crossing reset or
the board reset. The check takes as raw resets the registers that reach a
domain reset synchronizer through logic, and counts each stage from them.
It fails when two stages of one clock that one raw reset reaches lie at
different depths, when a domain reset synchronizer feeds no branch or stage
or reaches any other load, when a branch or stage hangs below any other
kind of synchronizer, and when a synchronizer that a raw reset reaches is
listed as neither a domain nor a unit reset synchronizer. The unit reset
synchronizers of the camera-port I2C masters are the one exception to the
depth rule, and the check prints the depth that each is excepted from.

The case design gained a second clk_b domain synchronizer with one stage
straight below it, on a raw reset of its own, and a unit reset synchronizer
in clk_a. Its cases were made again with ``tests/cases/crossings/make_cases.py``
at 4c882be. The five new cases are listed below with the result of the check
before the change (8094433) and after it. The check before the change does
not know the new structure names, so it ran on copies of the cases with
every reset synchronizer listed under the old name. For the last three
cases that copy is the base case itself, so only the first two tell the old
check from the new.

======================================  ======  =====  ============================================
Case                                    Before  After  Failure after
======================================  ======  =====  ============================================
reset_depths_across_synchronizers       pass    fail   stages of clk_b at depths 3 and 4 from one
                                                       raw reset
domain_synchronizer_resets_unit         pass    fail   T11 reaches two unit registers directly and
                                                       feeds no branch or stage
unit_synchronizer_unlisted              \-      fail   T12 is reached from a raw reset and is not
                                                       listed as a unit reset synchronizer
unit_synchronizer_without_raw_reset     \-      fail   T10 is listed as a unit reset synchronizer
                                                       and no raw reset reaches it
reset_stage_below_plain_synchronizer    \-      fail   a stage below a synchronizer that is not a
                                                       domain reset synchronizer
======================================  ======  =====  ============================================

The failure lines of the two review cases read as follows.

::

    FAIL  clk_b: reset stages reached from the raw reset logic_reset_a release at depths 3
          and 4 (reset_c_stage at 3 below reset_c_sync, observe_b_stage at 4 below reset_b_sync)
    FAIL  row T11: reset_c_sync reaches logic_reset_c_TRELLIS_FF_LSR.LSR directly, not through
          a reset branch or stage
    FAIL  row T11: reset_c_sync reaches logic_reset_c_TRELLIS_FF_LSR_1.LSR directly, not
          through a reset branch or stage
    FAIL  row T11: domain reset synchronizer reset_c_sync feeds no reset branch or stage

``make crossing-test`` ends with 32 of 32 cases as expected.

3 Routed Designs
================

The check of 6897452 ran on two routed designs of the record of the sixth
place and route (section 2), A seed 2 of set 6 (67fcb76) and B seed 1 of set 7 (f67c04c),
with the synthesized netlist that each run was placed from. The RTL and the
constraints are the same at both commits as at 6897452, and the rows of the
crossing list differ only in their structure column. The files are named
below by the first eight digits of their SHA-256.

=======  ==============  ================  ==============
Variant  Routed netlist  Timing report     Synthesis
=======  ==============  ================  ==============
A        c9a9451d        18927472          7f8eb9f2
B        c18aa565        bc2b4563          7400c269
=======  ==============  ================  ==============

Both passed, before and after the change. Every system, pixel and fit stage
lies at depth 4 and every video, receive and camera stage at depth 3. Each
I2C master of a camera port is released at depth 2 and is excepted from the
depth 4 of the system stages. The stage counts and arrivals are unchanged
from the check before the change and are listed below.

=======  ===================  ======  ==========  ==============================
Variant  Stages at depth 4    At 3    Unit at 2   Stage arrival of least margin
=======  ===================  ======  ==========  ==============================
A        34 sys, 40 pix,      8       2           3.824 of 8.000 ns (X1)
         3 fit
B        34 sys, 51 pix,      8       2           3.871 of 8.000 ns (X3)
         6 fit
=======  ===================  ======  ==========  ==============================

Some lines of the check on B read as follows, with the padding shortened and
the lines wrapped.

::

    X4    shell.sync_pixfit_p      reset a 5.218 < 11.200; 2 branches, branch a 2.622 < 11.200;
                                   4 reset stages at depth 4, stage a 2.346 < 11.200
    X8    shell.sync_eth           reset a 7.702 < 8.000; 1 reset stage at depth 3, stage a
                                   2.273 < 8.000
    X51   shell.i2c[0].camera_port.sync_i2c
                                   reset a 3.250 < 8.000; unit reset at depth 2, excepted from
                                   the depth 4 of its clock's stages
    PASS

On A the two pixel-side fit stages of channel 0 were then moved in memory
straight below ``shell.sync_pixfit_p``, which is the case of row B2 on the
real design, and the check failed as below. The check before the change
failed the same edit only through the first line, because the edit leaves
the core's pixel-side fit branch without a stage. The script that made the
edit was run once and is not committed. The lines are wrapped.

::

    FAIL  reset branch channel[0].core.core.reset_branch_pixfit_pix feeds no reset stage
    FAIL  pix_clk: reset stages reached from the raw reset shell.clocks.board_reset_held and
          2 more release at depths 3 and 4 (channel[0].core.core.reset_motion_pix at 3 below
          shell.sync_pixfit_p, channel[0].core.core.reset_input at 4 below shell.sync_core_pix)

4 What Went Unchecked
=====================

No synthesis or place and route was run for this change, because the RTL
did not change. The check did not run on the other routed designs of sets 6
and 7. A register inserted between a raw reset and one domain synchronizer
becomes that synchronizer's raw reset, so the clock that it adds is not
compared (crossing document, section 4.3). The release of the units behind
the crossing resets is not held to a depth.
