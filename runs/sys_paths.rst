.. ---------------------------------------------------------------------------
.. sys_paths.rst   system-clock paths of the shell units out of context
.. ---------------------------------------------------------------------------

==========================================
System-Clock Paths of the Shell Units
==========================================

1 Cause and Fix
===============

The second full-size place and route missed the system clock in both
variants, at 92.11 MHz in A and 82.57 MHz in B. Its worst paths were mostly
routing and began at a reset or at a block RAM. The merged system-side reset
of the pixel crossings fed the full and empty flags of the dual-clock FIFOs
and from there the read address of the SDRAM write FIFO. The system-side video
reset did the same for the video port FIFO. The detection list port read its
FIFO without the block RAM output register, and its words reached the state
of the Ethernet transmitter within the same clock.

The following changes were made at those causes.

* The FIFO resets clear registers only. The full and empty flags are
  registers that the reset sets. Each is computed a clock ahead for both
  outcomes of the transfer in progress, by comparing the synchronized gray
  pointer of the far side with the own gray pointer and its successor, so the
  flags keep their former values while no reset net, gray decode or binary
  compare lies between a flag and the RAM address. The held-data handshake
  takes its ready from a register in the same way, and the read ports hand
  the arbiter a registered port reset.
* The list port FIFO and the payload buffer of the transmitter read through
  DP16KD cells with REGMODE_B set to OUTREG, because Yosys maps a registered
  read without the output register.
* The transmitter chooses its next datagram into a register every clock, and
  its idle state starts the choice of the clock before. The index of the last
  payload word is registered once the length is known.
* The write port keeps its level arithmetic out of the burst valid flag,
  which now comes from a registered count of spare words.

The write port also changed its reset behaviour, which section 7.2 of the
specification now states. A burst that the arbiter has granted is written
whole, after which the port clears both FIFOs and counts the bursts that were
still in them. Before, the port cleared its system side at once and the
arbiter masked the rest of a granted burst, so a burst could be left half
written after a pixel reset, and nothing was counted.

2 Runs
======

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed
and routed with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer static`` on seeds 1 and 2. A pre-pack script set
166 MHz on the system clock and 119 MHz on the user clock of the two-clock
units (``ctx.addClock``). The "before" runs used the RTL of commit 7c99c46,
the "after" runs that of commit ae6c382. The Ethernet runs used fabric
registers in place of the ODDRX1F cells, which nextpnr does not pack out of
context.

With the output register alone, the list port reached 167.48 and 157.63 MHz.
Its worst path on seed 2 then ran from the block RAM output, through the pop
decision and the binary compare of the empty flag, into the RAM address::

    clk-to-q  0.84  0.84 Source fifo...tile[1].ram.DOB14
    ...
    setup     0.19  6.34 Source fifo...tile[1].ram.ADB4
    2.07 ns logic, 4.28 ns routing

The transmitter was limited by its buffer block RAM before the change::

    clk-to-q  5.05  5.05 Source buffer.0.0.DOB12
    setup     0.00  6.05 Source buffer_held_TRELLIS_FF_Q_22.M

3 Results
=========

The achieved system-clock frequencies are listed below, in MHz, with the
resources of seed 1 before and after the change. LUT4 is nextpnr's logic
cell count, and the Ethernet counts include the fabric output registers.

=====================  ======  ==============  ==============  ===========  =========  =======
Unit                   Target  Before, s1, s2  After, s1, s2   LUT4         FF         EBR
=====================  ======  ==============  ==============  ===========  =========  =======
Detection list port    166     162.58, 151.70  174.19, 180.93  443 / 493    362 / 332  2 / 2
SDRAM write port       166     174.40, 155.67  192.57, 199.08  283 / 429    186 / 242  1 / 1
SDRAM read port        166     170.21, 179.12  198.37, 190.19  224 / 309    209 / 214  1 / 1
SDRAM arbiter          166     264.97, 258.80  259.54, 245.58  203 / 170    166 / 152  0 / 0
Ethernet transmit      166     167.20, 167.25  178.83, 179.34  1252 / 1240  648 / 626  1 / 2
=====================  ======  ==============  ==============  ===========  =========  =======

The user clocks of the two-clock units, at 119 MHz, reached 178.73 and
187.51 MHz in the list port, 196.04 and 188.36 MHz in the write port and
166.67 and 165.67 MHz in the read port.

The transmitter takes one more block RAM than before, because the output
register is used in the 18-bit mode, which needs two cells for 32 bits. The
write port grows by 146 logic cells and 56 registers for its drain, clear and
count and for the gray successors of its flags. The read port grows by 85
logic cells for the flags.

4 What Failed or Went Unchecked
===============================

The full device was not placed and routed again, so the gain on the routed
shell is not known. Out of context the inputs of a unit are ports without
delay, so the paths from the list port into the transmitter and from the
crossing resets, which failed on the full device, are only partly seen here.
The DP16KD instances with the output register are not simulated, because no
model of the cell is part of the testbenches, which use the inferred memory
instead. The other users of the dual-clock FIFO (camera capture, Ethernet
receive, video, register file) were not timed again alone.
