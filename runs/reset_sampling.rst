.. ---------------------------------------------------------------------------
.. reset_sampling.rst   second samplers of one reset, found and mended
.. ---------------------------------------------------------------------------

=========================================
Second Samplers of One Reset
=========================================

1 Cause
=======

The mends of ``runs/reset_assertion.rst`` gave each unit that runs on
through a reset one sampling register, but left registers without reset
that sampled logic which the same reset clears asynchronously. In the
receiver, ``rx_reset_seen`` sampled the receive reset while
``end_stored_seen`` sampled the end write, which is logic of ``pending``,
``rx_state`` and the FIFO's full flag, all cleared by that reset. When the
assertion reached ``end_stored_seen`` before the edge and ``rx_reset_seen``
after it, the frame end was neither written nor cut, and ``rx_overruns``
missed the frame. The crossing check did not see it, because its reset
assertion rule skipped every register without an asynchronous reset and
every memory write port.

2 Check
=======

The rule now judges registers without reset, registers with a synchronous
reset only, clocked I/O registers and memory write ports as registers that
the source's reset does not clear (crossing document, sections 1.4 and
4.2). Two allowances are built in. The one register that takes a reset
stage straight at its data input passes only when section 1.4 names it.
A register without reset whose value stays within its clock inside the
logic that the same reset clears, and reaches no pin, is contained. The
other paths fail unless section 2.8 lists them.

The self-test gained the cases below. Each was run against the check of
bdf8a54 as well.

================================  ========  ====================
Case                              Expected  Check of bdf8a54
================================  ========  ====================
reset_assertion_second_sampler    fail      passes (wrong)
reset_assertion_sampler_unnamed   fail      passes (wrong)
reset_assertion_sampled_twice     fail      passes (wrong)
reset_assertion_memory_write      fail      passes (wrong)
reset_assertion_contained         pass      passes
reset_assertion_listed_second     pass      fails (row unmatched)
================================  ========  ====================

The first case is the receiver's structure. A receive unit samples its
reset in one named register, its frame logic and full flag are cleared by
that reset, a second register without reset samples the end decision, and
a count on the system reset takes it as its enable.

On the synthesized netlists of bdf8a54 the new rule finds the paths below.

=======  =====  ======
Variant  Paths  Groups
=======  =====  ======
A        2,849  109
B        3,391  121
=======  =====  ======

3 Fix
=====

The receive side now takes the receive reset only in ``rx_reset_seen``.
The frame delimiting and the write side of the receive FIFO clear
synchronously from it, and the end write is gated by it, so the end write,
the cut and the end count are decided from one register. The parser side
clears the FIFO's read side from ``parse_clear`` in the same way.

The crossing FIFO gained the options ``WRITE_CLEAR`` and ``READ_CLEAR``, and
the handshake ``DST_CLEAR``, which take a side's reset as a synchronous
clear from the unit's sampling register and leave that side's pointer
synchronizer without reset. They are used by the receiver, the list ports,
the camera FIFO, the write and read ports, the first-use record and the
newest good frame crossing. The list port's count synchronizers, the
capture's counter mirrors and ``in_frame_sync``, the unfitted frame counts
and the video underflow count clear synchronously from their own sampling
registers. The register file takes the I2C results through two registers,
used only while ``i2c_port_reset_read`` is clear. The pair buffer's drop
flag passes a second register that ``count_clear`` masks. The system reset
stretch takes the board reset asynchronously.

Twelve groups of paths are listed in section 2.8 with their reasons. Nine
of them end at the pins of the SDRAM, the RGMII transmitter and video out,
at the register file's hold and request bits and camera control bits, or in
the channel core's drop flag and motion record, where a mend would have to
make a whole path to the pins synchronous or change the shared handshake
without a gain.

4 Result
========

The rule on the synthesized netlists of e10f510, the commit of the layout of
``runs/pnr_tenth.rst``, is listed below. "Judged with reset" counts the
registers with an asynchronous reset, and "judged without" the registers
without one and the memory write ports.

=======  ==================  =====================  =========  ========  =====  ======
Variant  Judged with reset   Judged without         Contained  Samplers  Paths  Listed
=======  ==================  =====================  =========  ========  =====  ======
A        7,268               28,439                 14,231     24        749    749
B        9,723               44,142                 22,994     25        1,220  1,220
=======  ==================  =====================  =========  ========  =====  ======

Every sampling register is named in section 1.4, and every path is listed,
so the rule passes on both. The routed runs are in ``runs/pnr_tenth.rst``.
The listed paths are counted per destination bit, so the 448 bits of the
motion record alone make up 448 of them in A.

5 Not Checked
=============

No simulation shows a torn sample, because the RTL runs have no delays.
The receiver was swept with a receive reset started 0 to 240 ns after a
frame end in 0.7 ns steps and a request sent 0 to 200 ns after the reset
in 1.3 ns steps, and every frame was answered or counted once. These sweeps
are not committed. The rule does not examine whether logic that runs on
qualifies a data word by a flag, and the containment does not follow a
value across a clock boundary (crossing document, section 4.3).
