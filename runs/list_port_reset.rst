.. ---------------------------------------------------------------------------
.. list_port_reset.rst   payloads in transit at a pixel reset
.. ---------------------------------------------------------------------------

=====================================
Payloads in Transit at a Pixel Reset
=====================================

1 Cause
=======

The pixel side of a list port counted whole payloads three clocks after
their last word and dropped payloads at their first word, and each count
reached the system side through a gray synchronizer. The crossing reset
cleared both counts at its assertion. The system side then added the whole
payloads that it held in the clock before it saw the reset. A payload whose
last word was stored within about three pixel and three system clocks
before the reset was in the delay register, the gray register or the
synchronizer, and was counted neither as sent nor as dropped. A drop still
in its synchronizer was lost the same way.

The Ethernet testbench now holds the hand-off of both list ports and
asserts the pixel reset 1, 2, 3, 6 and 200 pixel clocks after the last word
of a payload, and 1, 2 and 3 pixel clocks after a payload that was dropped
for a full FIFO. On 06e7fee it fails as listed below in S, T, A and B.

.. code-block:: text

   FAIL: pixel reset 1 pixel clocks after the last word of a held payload: channel 0 sent rose by 0 and dropped by 0, expected 0 and 1
   FAIL: pixel reset 2 pixel clocks after the last word of a held payload: channel 0 sent rose by 0 and dropped by 0, expected 0 and 1
   FAIL: pixel reset 3 pixel clocks after the last word of a held payload: channel 0 sent rose by 0 and dropped by 0, expected 0 and 1
   FAIL: status reports 6 dropped datagrams of channel 0, 9 were dropped

The testbench also asserts the pixel reset 1 to 4 pixel clocks after the
first word of a payload that a full FIFO drops, which is when the drop is
counted on the pixel side. On 06e7fee the resets 1 and 2 clocks after it
lose that drop in S, T, A and B.

.. code-block:: text

   FAIL: pixel reset 1 pixel clocks after the first word of a payload dropped for a full FIFO: channel 1 sent rose by 0 and dropped by 4 over five payloads, expected 0 and 5
   FAIL: pixel reset 2 pixel clocks after the first word of a payload dropped for a full FIFO: channel 1 sent rose by 0 and dropped by 4 over five payloads, expected 0 and 5

At one clock the pixel-side count was cleared before its synchronizer
sampled it. At two clocks it reached the system side in the clock in which
the crossing reset was seen there and was cleared with it. The resets 3
and 4 clocks after passed, because the drop step was then added with the
held payloads or a clock before them.

2 Fix
=====

The whole and dropped counts, their gray registers and their synchronizers
no longer have a reset. They run on from their power-up values through
every reset, so no count in transit is lost. The pixel side takes the
crossing reset in ``pix_reset_seen`` alone and clears its payload logic and
the write side of the FIFO synchronously. A word taken in the clock of the
assertion can be torn, and ``pix_reset_seen`` may see the assertion a clock
late, so an event is counted only when the clock after it is outside
``pix_reset_seen`` as well. A payload whose last word was stored before the
reset asserted is therefore counted, and a torn word makes no count.

A flush flag crosses from the pixel side to the system side (row X64 of
the crossing document). It is high from ``pix_reset_seen`` until two clocks
after it. The system side flushes from the crossing reset until the flag
has fallen. In the flush its popped and ended counts follow the whole
count, and every payload that the whole count gains over the ended count is
added to the dropped count. The last count of the reset comes three pixel
clocks (33.60 ns) or more before the flag falls and the first count after
the reset three pixel clocks after it, against the 8 ns arrival bound of
both synchronizers (crossing document, section 2.5). The pixel-side drops
are added in every clock, flush or not.

3 Results
=========

The results of the mended RTL, f2fbe57, are listed below beside those of
06e7fee.

=================================================  ============================  ============================
Result                                             06e7fee                       f2fbe57
=================================================  ============================  ============================
Held payload, reset 1 to 3 clocks after last word  fails, in neither count       passes in S, T, A and B
Dropped payload, reset 1 or 2 after first word     fails, in neither count       passes in S, T, A and B
Held payload, reset 6 or 200 clocks after          passes                        passes
Dropped payload, reset 3 or 4 clocks after         passes                        passes
Reset assertion rule, synthesized netlists         A 749, B 1,220 paths, listed  A 749, B 1,220 paths, listed
Unit timing, pix_clk at 120 MHz                    248.26 and 256.74 MHz         225.73 and 228.62 MHz
Unit timing, sys_clk at 166 MHz                    197.51 and 214.96 MHz         225.07 and 234.41 MHz
=================================================  ============================  ============================

The rule finds ``pix_reset_seen`` of each list port as a new sampling
register, named in section 1.4 of the crossing document, and 24 and 25
sampling registers in all. The unit timing comes from
``nextpnr-ecp5 --out-of-context`` with the static placer on seeds 1 and 2 of
``mtd_list_port`` alone. Its worst system path of 06e7fee ran from the block
RAM's output or the whole count to the pop request, and that of f2fbe57 from
``side_reset_seen`` to the enable of ``ended``. The worst pixel path of
f2fbe57 ends at the FIFO's full flag.

4 Not Checked
=============

A payload whose first word is taken in the clock before the reset asserts
is dropped for a full FIFO only in the clock after it, so its drop is not
counted, and the reset then cuts the payload without a count (clock and
reset document, section 3.2). An exploratory run of the testbench with the
reset 0 clocks after the first word showed this and is not committed. No
simulation shows a torn word or a late ``pix_reset_seen``, because the
RTL runs have no delays. The phases of the two clocks are fixed in the
Ethernet testbench, so the five distances were run from one phase only.
The order of the flush flag and the whole count rests on the arrival bound
of both synchronizers, which the crossing check compares on each routed
design, and on the three-clock distances, which were read from the RTL and
not simulated against a skewed arrival.
