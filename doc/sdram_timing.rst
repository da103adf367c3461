.. ---------------------------------------------------------------------------
.. sdram_timing.rst   SDRAM interface timing budget
.. ---------------------------------------------------------------------------

==========================
SDRAM Interface Timing
==========================

1 Design
========

The SDRAM is a 32-bit SDR part run at 125 MHz (T = 8.0 ns) with CAS latency
3. Every output of the interface is registered in the I/O logic of its pin on
``sys_clk``. These are the command, bank, address, DQM and DQ registers and
the tristate register of each DQ pin. The SDRAM clock is forwarded from
``sdram_fwd_clk`` through an ODDRX1F with D0 high and D1 low, so it leaves
the device through the same kind of output path as the data. The
``sdram_fwd_clk`` output of the PLL lags ``sys_clk`` by a fixed phase
delay, called φ below. Read data is captured by the input register of each
DQ pin on ``sys_clk``.

All FPGA times are referred to the ``sys_clk`` edge at the I/O registers.
A READ that leaves its output register at edge 0 returns its first word
into the input registers at edge ``READ_CAPTURE``, a parameter of the
controller. The budget below sets φ and ``READ_CAPTURE`` so that commands
and write data meet the SDRAM input window and read data meets the FPGA
input window, with the figures of section 2.

2 Figures
=========

Every figure of this section is assumed. None is taken from a measured
board, and the FPGA figures have not been checked against a vendor timing
model. The FPGA figures are listed below for speed grade 7, LVCMOS33,
8 mA drive and fast slew.

=============  =======  =======  ============================================
Symbol         Min      Max      Meaning (assumed)
=============  =======  =======  ============================================
t_CO           1.8 ns   3.6 ns   output or ODDRX1F register to pad
s                       0.5 ns   t_CO difference between any two SDRAM pins,
                                 PLL phase error between CLKOP and CLKOS
                                 included
t_SU                    0.8 ns   input register setup at the pad
t_H                     0.6 ns   input register hold at the pad
Phase step              0.2 ns   one eighth of the 1.6 ns VCO period
=============  =======  =======  ============================================

The board figures are listed below. They stand for traces of 50 to 100 mm
at about 7 ps/mm.

=============  =======  =======  ============================================
Symbol         Min      Max      Meaning (assumed)
=============  =======  =======  ============================================
t_B            0.3 ns   0.7 ns   trace delay of any SDRAM net
b                       0.2 ns   clock trace against any command or DQ trace
=============  =======  =======  ============================================

The SDRAM figures are those of a -6 speed grade part and are the same as
the figures of the behavioural SDRAM model. They are listed below.

=============  =======  =======  ============================================
Symbol         Min      Max      Meaning (assumed)
=============  =======  =======  ============================================
t_AC                    5.4 ns   access time from clock, CL 3
t_OH           2.5 ns            data-out hold
t_LZ           1.0 ns            data-out low impedance
t_HZ                    5.4 ns   data-out high impedance
t_IS           1.5 ns            input setup of command, address, DQM, data
t_IH           0.8 ns            input hold of the same inputs
=============  =======  =======  ============================================

3 Command and Write Data
========================

A command launched at edge 0 reaches the SDRAM pins at t_CO,d + t_B,d and
stays until T later. The clock edge that registers it reaches the SDRAM at
φ + t_CO,c + t_B,c. The clock and the command leave through the same kind of
register, so only their difference Δ = (t_CO,d - t_CO,c) + (t_B,d - t_B,c)
counts, and abs(Δ) <= s + b = 0.7 ns. Write data follows the same path.

* Setup at the SDRAM is φ - (s + b) - t_IS = φ - 2.2 ns.
* Hold at the SDRAM is T - φ - (s + b) - t_IH = 6.5 ns - φ.

Both are positive for 2.2 ns <= φ <= 6.5 ns.

4 Read Capture
==============

The SDRAM registers the READ at its clock edge E0, at φ + t_CO,c + t_B,c
after edge 0. With CAS latency 3, the word valid at edge E0 + 3T is driven
t_AC after edge E0 + 2T and held until t_OH after edge E0 + 3T. It reaches
the FPGA pad t_B,q later. The round trip ψ = t_CO,c + t_B,c + t_B,q lies
between 2.4 ns and 5.0 ns. The first word is therefore valid at the pad
from 2T + φ + 5.0 ns + t_AC = φ + 26.4 ns to 3T + φ + 2.4 ns + t_OH =
φ + 28.9 ns. The window is 2.5 ns wide, and every later word follows one
period after the one before it.

The capture edge is 4T = 32 ns, so ``READ_CAPTURE`` is 4.

* Setup at the FPGA is 32 ns - t_SU - (φ + 26.4 ns) = 4.8 ns - φ.
* Hold at the FPGA is (φ + 28.9 ns) - 32 ns - t_H = φ - 3.7 ns.

Both are positive for 3.7 ns <= φ <= 4.8 ns. This range lies inside the
command range of section 3, so it sets φ. The margins at the available
phase settings are listed below.

=========  =============  ============  ============  ============
φ          Command setup  Command hold  Read setup    Read hold
=========  =============  ============  ============  ============
3.8 ns     1.6 ns         2.7 ns        1.0 ns        0.1 ns
4.0 ns     1.8 ns         2.5 ns        0.8 ns        0.3 ns
4.2 ns     2.0 ns         2.3 ns        0.6 ns        0.5 ns
4.4 ns     2.2 ns         2.1 ns        0.4 ns        0.7 ns
4.6 ns     2.4 ns         1.9 ns        0.2 ns        0.9 ns
=========  =============  ============  ============  ============

The read margins are small because the whole spread of t_CO on the clock
output enters the round trip. The DQ input delay (``DQ_INPUT_DELAY`` of the
PHY, 0 by default) can move the capture window later without changing the
command margins, and ``READ_CAPTURE`` moves it by whole periods.

5 Bus Turnaround
================

A WRITE follows the first READ of the previous burst by at least 20 cycles,
so one data cycle stays idle on the bus. Let L be the SDRAM edge of the last
read word. The SDRAM releases DQ by L + t_HZ = L + 5.4 ns. The first write
word is registered at L + 2T and is driven from L + 2T - φ - (s + b) =
L + 11.1 ns at the earliest, a margin of 5.7 ns.

A READ follows the first WRITE of the previous burst by at least 16 cycles.
The tristate registers turn the FPGA drivers off at the edge after the last
write word, so DQ is released by 3.5 ns before the SDRAM edge after that
word. The SDRAM drives no earlier than t_LZ after the second edge after the
READ, a margin of more than 20 ns.

6 Command Timing
================

The controller counts all SDRAM intervals in cycles of ``sys_clk``. Each
burst is two BL 8 column commands, the second with auto precharge. The
settings against the SDRAM figures are listed below.

==================  ===============  ==================  ===========
Interval            SDRAM (assumed)  Controller          Margin
==================  ===============  ==================  ===========
t_RCD               18 ns            3 cycles, 24 ns     6 ns
t_RP                18 ns            3 cycles, 24 ns     6 ns
t_RRD               12 ns            2 cycles, 16 ns     4 ns
t_RAS               42 ns            19 cycles or more   110 ns
t_RC                60 ns            22 cycles or more   116 ns
t_WR                2 cycles         2 cycles            0
t_RFC               66 ns            9 cycles, 72 ns     6 ns
t_MRD               2 cycles         2 cycles            0
t_CK at CL 3        6.0 ns           8.0 ns              2.0 ns
Refresh             4,096 in 64 ms   1 in 960 cycles     2.0 x
Power-up wait       200 us           25,000 cycles       0
==================  ===============  ==================  ===========

One AUTO REFRESH every 960 cycles (7.68 us) gives 8,333 refreshes in 64 ms,
so a part that needs 8,192 refreshes in 64 ms is also covered. A refresh
waits for the burst in transfer and the burst already activated, which
delays it by at most 40 cycles.

After a reset of ``sys_clk`` that follows a completed initialization, the
controller waits 32 cycles instead of the power-up wait and then runs the
same sequence of PRECHARGE ALL, two AUTO REFRESH and LOAD MODE REGISTER.
The short wait lets a burst or refresh in flight end. A row left open by the
reset is closed 32 cycles later, well inside the maximum row open time of
100 us (assumed), which the 200 us power-up wait would exceed.

7 Settings
==========

The settings that follow from sections 3 and 4 are listed below.

===================  ============================================
Setting              Value
===================  ============================================
sdram_fwd_clk phase  4.2 ns behind sys_clk (189 degrees)
READ_CAPTURE         4
DQ_INPUT_DELAY       0
===================  ============================================

A zero-delay simulation has no t_CO and no traces, so it needs a different
phase for the same cycle relationship. Commands then need
t_IS <= φ <= T - t_IH, which is 1.5 ns to 7.2 ns. The first read word is
valid at the FPGA from 2T + φ + t_AC to 3T + φ + t_OH, and this window must
contain 4T, which needs 5.5 ns < φ < 10.6 ns. A zero-delay simulation must
therefore run ``sdram_fwd_clk`` 6.4 ns behind ``sys_clk``.

8 Limits
========

The budget rests on the assumed figures of section 2, and the read margins
of section 4 are 0.6 ns and 0.5 ns. The FPGA I/O figures must be replaced
by vendor figures before the phase is fixed. Place and route does not time
the I/O paths of this interface. No board exists, and no hardware
measurement has been made.
