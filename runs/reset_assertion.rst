.. ---------------------------------------------------------------------------
.. reset_assertion.rst   reset assertions used as same-clock data
.. ---------------------------------------------------------------------------

==========================================
Reset Assertions Used as Same-Clock Data
==========================================

1 Cause
=======

Every domain reset asserts asynchronously through its synchronizer, branch
and stage. nextpnr times only paths that start at a clock pin, and the
crossing check bounded only the release of each hop, so the time at which a
register cleared by a reset changes within the clock period of the
assertion had no bound. Where such a register fed logic of the same clock
that the reset does not clear, several registers could take different
decodes of the changing value in one clock. In the SDRAM arbiter a pixel
reset cleared ``sys_request_valid`` of a segment read port, and the grant
decode could load ``cmd_valid`` with a new port and ``cmd_tag`` with part of
the old one, turning a segment read into a video read. In the list port the
crossing reset steered the dropped count and its edge register between
clock edges. No simulation shows these tears, because the RTL runs have no
delays.

2 Check
=======

The crossing check now traces the origins of every asynchronous reset and
reports each register that a reset clears and that feeds, through logic
alone, a register of its clock that the reset does not clear (crossing
document, sections 1.4 and 2.8). Its self-test has eight cases of this
rule, among them a stage-reset register feeding a system-reset register,
which must fail, and a stale row of the allowed list, which must fail.

On the RTL of 59c291c the rule found the paths below, on the routed
netlists of seed 1. The synthesized netlists give the same paths.

=======  =====  ======  ==================================================================
Variant  Paths  Groups  Sources
=======  =====  ======  ==================================================================
A        2,476  44      read and write ports into the arbiter, list ports into the
                        transmitter, gate and counters, receive parser into the executor
                        and counters, capture mirrors, capture stream, write port phases
                        and user side, video line FIFO, motion record, unfitted count
B        2,656  47      the same, with the units of channel 1
=======  =====  ======  ==================================================================

3 Fix
=====

A unit whose outputs feed logic that runs on through the unit's reset now
samples that reset in one register without reset and clears the registers
that face that logic synchronously (crossing document, section 1.4). The
read ports' request valid and reset flag, the write ports' burst valid and
word valid, the list ports' system side, the capture's pixel stream and
counter steps, the receive parser and its receive-side counts, the newest
good frames of video select, the segmenter's motion record and the pair
buffer's unfitted count were changed this way. The line FIFO of video out
is cleared at the frame end by a synchronous clear. The write ports
register each word and request taken before the FIFO write, so that their
readies can still drop at once with the reset.

The path counts of the intermediate commits and of the final RTL are
listed below, from the synthesized netlists. 1b9712d gave the same counts
as 93ff4c6.

=======  =======  =====  ======  ==================================================
Commit   Variant  Paths  Groups  Remaining sources
=======  =======  =====  ======  ==================================================
fa78faa  A        180    3       motion record crossing, unfitted count
96cf1a2  A, B     376    4       the write ports' user sides into their FIFO
                                 pointers, and the FIFO flags into the user sides
93ff4c6  A        0      0       none, 8,749 registers judged, 14,937 not judged
93ff4c6  B        0      0       none, 11,201 registers judged, 24,150 not judged
=======  =======  =====  ======  ==================================================

4 What Failed on the Way
========================

A first version of the write port cleared its user side from a sampled
reset. The SDRAM unit testbench then failed in S and T, because the port
took a word in the first clocks of its reset ("write port 0 accepted a
transfer while its domain was in reset") and counted two discarded bursts
where one was expected. The user side kept its asynchronous reset, and the
words and requests are registered before the FIFO writes instead.

The segmenter front and segmenter unit testbenches present a motion record
for one clock only. The first version of the front read the record a clock
after its sampled valid and failed 193 and 37 checks. The front now
registers the record beside the valid flag.

The registered takes moved a granted burst's WRITE command onto the SDRAM
edge 4 ns after the system reset of the SDRAM unit testbench. The PHY had
registered the command before the assertion, as its resets are synchronous,
and the testbench reported a write that no port had pending and a burst
with 7 of 8 beats masked. The testbench now lets a system reset cut a
column command that is on the pins at the first SDRAM edge after the
assertion, as it already did for a burst whose beats had begun.

5 Not Checked
=============

Registers without an asynchronous reset are not judged by the rule. The
design treats their content as undefined until a register with a reset
qualifies it, and a word that a sampling register's flag qualifies is kept
through the reset or registered beside the flag, but the check cannot see
which words are qualified. The metastability of the sampling registers was
not analysed. A sampling register can take the assertion one clock late,
and the logic behind it then runs one clock longer on values that are
still whole.
