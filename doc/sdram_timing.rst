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

The FPGA figures are listed below for speed grade 7 and LVCMOS33. The cell
and pad buffer figures come from the Trellis timing database (T), which
gives one pad buffer delay for the I/O type whatever the drive and slew. The
clock figures are assumed (A). The primary clock skew is quoted from the
ECP5 and ECP5-5G Family Data Sheet, section External Switching
Characteristics, and has not been checked against a copy of it, and no data
sheet figure is used for the phase error between two PLL outputs.

=============  =======  =======  ======  ======================================
Symbol         Min      Max      Source  Meaning
=============  =======  =======  ======  ======================================
t_CO,d         3.012    3.542    T       output register (OREG, 1.109 ns) and
                                         pad buffer (1.903 to 2.433 ns) of a
                                         command, address, DQM or DQ pin
t_CO,c         2.764    3.298    T       ODDRX1F (0.861 to 0.865 ns) and pad
                                         buffer of sdram_clk
t_PAD          0.956    1.055    T       pad buffer from a DQ ball to its
                                         input register
t_SU                    0.378    T       input register setup
t_H                     0.285    T       input register hold
t_SKEW                  0.462    A       primary clock skew between any two
                                         leaves
t_PLL                   0.100    A       phase error between two PLL outputs
Phase step              0.2      P       one eighth of the 1.6 ns VCO period
=============  =======  =======  ======  ======================================

The sum k = t_SKEW + t_PLL = 0.562 ns bounds the offset between the
``sys_clk`` leaf of any I/O register and the ``sdram_fwd_clk`` leaf of the
sdram_clk register, beyond the phase φ.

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
stays until T later. The clock edge that registers it leaves the
``sdram_fwd_clk`` leaf φ later, within k, and reaches the SDRAM at
φ + t_CO,c + t_B,c. Write data follows the same path as a command.

* Setup at the SDRAM is φ + t_CO,c,min - t_CO,d,max - b - k - t_IS =
  φ - 3.040 ns.
* Hold at the SDRAM is T - φ + t_CO,d,min - t_CO,c,max - b - k - t_IH =
  6.152 ns - φ.

Both are positive for 3.040 ns < φ < 6.152 ns.

4 Read Capture
==============

The SDRAM registers the READ at its clock edge E0, at φ + t_CO,c + t_B,c
after edge 0. With CAS latency 3, the word valid at edge E0 + 3T is driven
t_AC after edge E0 + 2T and held until t_OH after edge E0 + 3T. It reaches
the FPGA ball t_B,q later. The round trip ψ = t_CO,c + t_B,c + t_B,q lies
between 3.364 ns and 4.698 ns. The first word is therefore valid at the
ball from 2T + φ + 4.698 ns + t_AC = φ + 26.098 ns to 3T + φ + 3.364 ns +
t_OH = φ + 29.864 ns, a window of 3.766 ns, and every later word follows one
period after the one before it.

The capture edge is 4T = 32 ns, so ``READ_CAPTURE`` is 4. The ball must be
stable from 32 ns - t_SU - t_PAD,max - k = 30.005 ns to 32 ns + t_H -
t_PAD,min + k = 31.891 ns.

* Setup at the input register is 30.005 ns - (φ + 26.098 ns) = 3.907 ns - φ.
* Hold at the input register is (φ + 29.864 ns) - 31.891 ns = φ - 2.027 ns.

Both are positive for 2.027 ns < φ < 3.907 ns. Together with section 3,
every margin is positive for 3.040 ns < φ < 3.907 ns. The margins at the
phase steps around that range are listed below.

=========  =============  ============  ============  ============
φ          Command setup  Command hold  Read setup    Read hold
=========  =============  ============  ============  ============
3.2 ns     0.160 ns       2.952 ns      0.707 ns      1.173 ns
3.4 ns     0.360 ns       2.752 ns      0.507 ns      1.373 ns
3.6 ns     0.560 ns       2.552 ns      0.307 ns      1.573 ns
3.8 ns     0.760 ns       2.352 ns      0.107 ns      1.773 ns
4.0 ns     0.960 ns       2.152 ns      -0.093 ns     1.973 ns
4.2 ns     1.160 ns       1.952 ns      -0.293 ns     2.173 ns
=========  =============  ============  ============  ============

The smallest margin is largest at 3.4 ns, where it is 0.360 ns. The read
window is narrow because the whole spread of the clock output, both traces
and the skew bound k enter the round trip. The DQ input delay
(``DQ_INPUT_DELAY`` of the PHY, 0 by default) can move the capture window
later without changing the command margins, and ``READ_CAPTURE`` moves it
by whole periods.

5 Bus Turnaround
================

A WRITE follows the first READ of the previous burst by at least 20 cycles,
so one data cycle stays idle on the bus. Let L be the SDRAM edge of the last
read word. The SDRAM releases DQ by L + t_HZ = L + 5.4 ns. The first write
word is registered at L + 2T, so its tristate register turns the FPGA
driver on at the leaf edge L + 2T - φ - t_CO,c - t_B,c, within k. The driver
reaches the SDRAM at the earliest 3.056 ns (TSREG 0.898 ns and pad enable
2.158 ns) plus t_B,d later, at L + 14.796 ns - φ. The margin is
9.396 ns - φ, 6.0 ns at φ = 3.4 ns.

A READ follows the first WRITE of the previous burst by at least 16 cycles.
The tristate registers turn the FPGA drivers off at the edge after the last
write word, and DQ is released at most 4.381 ns after that edge at the
SDRAM pins (TSREG 0.898 ns, pad enable 2.783 ns, trace 0.7 ns). The SDRAM
drives no earlier than t_LZ after the second edge after the READ, a margin
of more than 20 ns.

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
sdram_fwd_clk phase  3.4 ns behind sys_clk (153 degrees),
                     CLKOS_CPHASE 4 and CLKOS_FPHASE 1
READ_CAPTURE         4
DQ_INPUT_DELAY       0
===================  ============================================

The routed designs of 62d21fe carry this phase (section 9). The earlier
routed designs of 2e6f401 carried 4.2 ns (CLKOS_FPHASE 5), where the read
setup margin is -0.293 ns, as the table of section 4 shows.

A zero-delay simulation has no t_CO and no traces, so it needs a different
phase for the same cycle relationship. Commands then need
t_IS <= φ <= T - t_IH, which is 1.5 ns to 7.2 ns. The first read word is
valid at the FPGA from 2T + φ + t_AC to 3T + φ + t_OH, and this window must
contain 4T, which needs 5.5 ns < φ < 10.6 ns. A zero-delay simulation must
therefore run ``sdram_fwd_clk`` 6.4 ns behind ``sys_clk``.

8 Limits
========

The budget rests on the database figures and the assumed figures of
section 2, and its widest phase range is 0.867 ns. The clock skew bound is
the data sheet's figure for any two leaves of the device, which is
pessimistic for two leaves in one bank. The board figures must be replaced
by the traces of the board layout. No board exists, and no hardware
measurement has been made.

9 Check on the Routed Designs
=============================

The I/O timing check evaluates sections 3 and 4 on a routed design. It
confirms that every command, address and DQM pin has its output register in
the I/O logic, that every DQ pin has its input, output and tristate registers
there without an input delay, that sdram_clk leaves an ODDRX1F with D0 high
and D1 low, and that ``sys_clk`` and ``sdram_fwd_clk`` are the PLL outputs
CLKOP and CLKOS. It reads φ from the routed PLL, the CAS latency from
``MODE_WORD`` and ``READ_CAPTURE`` from the controller.

The check was run on variant A seed 4 and variant B seeds 2 and 3 of commit
62d21fe (``make -f flow/flow.mk VARIANT=... SEED=... io-check``), each
placed with the committed shell lock. Every SDRAM register sits in the I/O
cell of its pin in all three runs. The clock-to-pin and pin-to-register
delays are therefore those of the timing database and no routed delay
enters, so the three runs give the same figures. They are listed below,
marked as the check marks them (P PLL of the routed design, T timing
database, H RTL setting).

===================  ==================  ====  ======================================
Item                 Value               Mark  Origin
===================  ==================  ====  ======================================
φ                    3.400 ns            P     (4 + 1/8 - 2 - 0/8) x 1.600 ns,
                                               CLKOS against CLKOP
Clock period T       8.000 ns            P     CLKOP
t_CO,d               3.012 to 3.542 ns   T     OREG and LVCMOS33 pad buffer,
                                               23 command and 32 DQ pins
t_CO,c               2.764 to 3.298 ns   T     ODDRX1F and pad buffer, sdram_clk
t_PAD                0.956 to 1.055 ns   T     DQ pad buffer, ball to IREG
t_SU, t_H            0.378 ns, 0.285 ns  T     IREG data input
CAS latency          3                   H     ``MODE_WORD``
``READ_CAPTURE``     4                   H     controller
===================  ==================  ====  ======================================

The margins of the three runs are listed below. Each is the figure of
section 3 or 4 at φ = 3.4 ns, and every one rests on assumed figures (A).

====================  ==========  ====================================
Margin                All runs    Assumed figures
====================  ==========  ====================================
Command setup         0.360 ns    t_SKEW, t_PLL, b, t_IS
Command hold          2.752 ns    t_SKEW, t_PLL, b, t_IH
Write data setup      0.360 ns    t_SKEW, t_PLL, b, t_IS
Write data hold       2.752 ns    t_SKEW, t_PLL, b, t_IH
Read setup            0.507 ns    t_SKEW, t_PLL, t_B, t_AC
Read hold             1.373 ns    t_SKEW, t_PLL, t_B, t_OH
====================  ==========  ====================================

Every margin is positive for 3.040 ns < φ < 3.907 ns, the range of section
4, and the command setup is the smallest margin. The runs of 2e6f401
(variant A seeds 2 and 4, variant B seed 1) had the same registers in the
I/O cells and φ = 4.2 ns, and the check failed them on the read setup at
-0.293 ns. The check does not judge the fabric paths into the I/O
registers, which nextpnr times on ``sys_clk``.
