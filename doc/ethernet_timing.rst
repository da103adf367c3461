..
   ---------------------------------------------------------------------------
   ethernet_timing.rst   RGMII and MDIO interface timing budget
   ---------------------------------------------------------------------------

==========================
Ethernet Interface Timing
==========================

1 Interface
===========

The Ethernet port connects to a gigabit PHY through RGMII at 1000 Mb/s. Each
direction carries four data lines and one control line at double data rate
on a 125 MHz clock, so one byte crosses in each clock. The pins sit in bank 0
on the top side at 2.5 V, as listed in the pin plan, and use LVCMOS25 with
fast slew and the device's default drive.

The transmitter drives data and control from ODDRX1F cells clocked by
``sys_clk``. ``eth_txc`` leaves through an ODDRX1F of its own whose inputs
are tied to one and zero, so the clock leaves edge-aligned with the data. The
PHY must run with its internal transmit clock delay enabled, which moves its
sampling edge into the middle of the data.

The receiver captures data and control in IDDRX1F cells clocked by
``eth_rx_clk``, which enters on ``eth_rxc`` at the primary clock ball of
bank 0. The PHY must run with its internal receive clock delay enabled, which
places the ``eth_rxc`` edges near the centre of the data at the FPGA balls.
Each receive ball passes a DELAYG input delay in SCLK_CENTERED mode on its
way to the IDDRX1F, which makes up for the delay of the primary clock
network to the sampling edge. nextpnr packs the mode as 39 delay steps in
the I/O logic of the ball.

The use of each edge is listed below.

===========  ===============================  ===============================
Signal       After the rising edge            After the falling edge
===========  ===============================  ===============================
TXD[3:0]     byte bits 3:0                    byte bits 7:4
TX_CTL       TX_EN                            TX_EN xor TX_ER, TX_ER is zero
RXD[3:0]     byte bits 3:0                    byte bits 7:4
RX_CTL       RX_DV                            RX_DV xor RX_ER
===========  ===============================  ===============================

The RTL takes the sample of a rising edge and that of the following falling
edge as one byte. This is the pairing of the Q0 and Q1 outputs of IDDRX1F
and of the D0 and D1 inputs of ODDRX1F, and the simulation models of the two
cells in the RTL follow it.

2 Clocks
========

Both clocks run at 125 MHz, so the clock period is 8.0 ns and each data
half-period is 4.0 ns. ``sys_clk`` comes from the system PLL, and
``eth_rx_clk`` comes from the PHY and is unrelated to it. The figures used
for the clocks are listed below. Figures marked A are assumed and must be
confirmed against the data sheets of the parts fitted. Figures marked D are
derived in this document, figures marked T come from the Trellis timing
database, and figures marked S are limits of a standard.

============================================  ===========  ======
Quantity                                      Value        Source
============================================  ===========  ======
Clock period                                  8.0 ns       D
Data half-period                              4.0 ns       D
Oscillator and PHY clock tolerance, each      100 ppm      A
Largest difference between the clocks         200 ppm      D
Duty cycle required at the PHY                45 to 55 %   A
Duty cycle of ``sys_clk`` from the PLL        50 %         A
============================================  ===========  ======

The duty cycle of ``eth_txc`` follows ``sys_clk``, because the ODDRX1F
switches on both of its edges.

3 Transmit Budget
=================

With its internal delay enabled, the PHY expects clock and data edge-aligned
at its balls, within the transmit skew of the RGMII specification. Clock and
data leave ODDRX1F cells of one bank on one primary clock, which is the
generic aligned DDR output of the family data sheet. Its output data invalid
window around each clock edge therefore bounds the skew between the balls,
and the board traces add theirs. The budget is listed below.

==================================================  ============  ======
Item                                                Value         Source
==================================================  ============  ======
Skew accepted at the PHY balls (RGMII TskewT)       +/-0.50 ns    A
Data invalid before and after the clock output,     0.30 ns       A
GDDRX1_TX.SCLK.Aligned (tDIB, tDIA)
Trace length mismatch, clock to data                +/-0.05 ns    A
Margin on each side                                 0.15 ns       D
==================================================  ============  ======

The tDIA and tDIB figures are quoted from the ECP5 and ECP5-5G Family Data
Sheet, section External Switching Characteristics, without a check against
a copy of it. The database gives the same clock-to-ball delay to the clock
and the data balls (ODDRX1F and LVCMOS25 pad buffer, 2.702 to 2.709 ns), so
the data sheet window is the only skew term. The trace figure assumes
lengths matched to within 7 mm.

4 Receive Budget
================

With its internal delay enabled, the PHY drives data that is valid for a
setup time before and a hold time after each ``eth_rxc`` edge at its balls.
After the board traces this window must cover the window that the IDDRX1F
cells need at the FPGA balls. ``eth_rxc`` reaches them from its PCLK ball
over the primary clock network, and the data passes the SCLK_CENTERED input
delay. This is the centred generic DDR input of the family data sheet
(GDDRX1_RX.SCLK.Centered), whose setup and hold at the balls are 0.52 ns
each. The budget is listed below for each edge.

==================================================  ============  ======
Item                                                Value         Source
==================================================  ============  ======
PHY output setup before the clock (RGMII TsetupT)   1.20 ns       A
PHY output hold after the clock (RGMII TholdT)      1.20 ns       A
Trace length mismatch, clock to data                +/-0.05 ns    A
IDDRX1F setup at the balls (tSU_GDDRX1_centered)    0.52 ns       A
IDDRX1F hold at the balls (tHO_GDDRX1_centered)     0.52 ns       A
Setup margin                                        0.63 ns       D
Hold margin                                         0.63 ns       D
==================================================  ============  ======

The two window figures are quoted from the ECP5 and ECP5-5G Family Data
Sheet, section External Switching Characteristics, without a check against
a copy of it. The window belongs to the delay mode, not to a step count.
The I/O timing check applies it only when the I/O logic holds the 39 steps
that nextpnr writes for SCLK_CENTERED, which is nextpnr's mapping of the
mode and is itself taken as assumed.

Without the input delay the window at the balls is that of an input
register on a primary clock without PLL, 0 ns setup and 3.0 ns hold (tSU
and tH of the same section, assumed), moved by the database difference
between the data inputs of IDDRX1F and of the input register (0.025 ns
setup, 0.070 ns hold). The hold margin is then -1.78 ns, because the clock
network delays the sampling edge by much more than the pad delays the data.
The routed designs of 2e6f401 were built this way, before the delay was
added, and failed the hold by that amount.

5 Clock Crossing of the Receive Path
====================================

Received bytes cross from ``eth_rx_clk`` to ``sys_clk`` through a dual-clock
FIFO of 16 entries with gray-coded pointers. The system side takes one entry
a clock and pauses for one clock after the last byte of a frame. A frame of
L bytes therefore needs L + 1 system clocks, while the PHY delivers it in
L receive clocks followed by at least 20 idle clocks of gap and preamble.

At the largest clock difference of 200 ppm, a frame of 2,047 bytes, the
longest that the parser counts, gains at most 0.41 entries on the reader
before its gap, and the gap drains them. The occupancy is therefore bounded
by the pointer latency, which is two write clocks and two read clocks for the
synchronizers plus one clock on each side, and stays below 7 entries. The
sizes are summarized below.

===========================================  ==========  ======
Quantity                                     Value       Source
===========================================  ==========  ======
FIFO depth                                   16 entries  D
Idle clocks between frames, at least         20          D
Entries gained in a 2,047-byte frame         0.41        D
Occupancy bound                              7 entries   D
===========================================  ==========  ======

A byte that finds the FIFO full marks its frame bad, so an overrun can drop
a frame but never passes a corrupted one.

6 Management Interface
======================

The MDIO master (``mtd_mdio_master``) drives MDC and MDIO from fabric
registers of the system clock and samples MDIO through a two-stage
synchronizer. A bit takes 64 clocks of 8 ns. MDC rises at tick 32 and falls
at tick 63, MDIO changes at tick 1, and the master takes the synchronized
value at tick 32, so the ball is sampled at tick 30. The figures of the
budget are listed below. The limits are those of IEEE 802.3 clause 22 for
the management interface (S), and the trace figure is assumed (A).

===============================================  =============  ======
Item                                             Value          Source
===============================================  =============  ======
MDC period, at least                             400 ns         S
MDC high and low time, at least                  160 ns         S
MDIO setup before rising MDC at the PHY          10 ns          S
MDIO hold after rising MDC at the PHY            10 ns          S
PHY MDIO output delay after rising MDC           0 to 300 ns    S
Trace delay of MDC or MDIO                       0.1 to 1.0 ns  A
===============================================  =============  ======

The margins follow from the tick counts. The MDC period is 512 ns, its high
time 248 ns and its low time 264 ns. MDIO changes 248 ns before MDC rises
and 264 ns after it. Read data that the PHY changes up to 300 ns after a
rising MDC is sampled 496 ns after that edge, and data that it holds for
0 ns after the next rising edge is sampled 16 ns before it. The routed
delays of the balls and of the synchronizer input, the pad buffers and the
skew bound take a few nanoseconds of these, as section 7 lists. The balls
use slow slew, for which the database has no separate pad buffer figure.

7 Check on the Routed Designs
=============================

The I/O timing check evaluates sections 3, 4 and 6 on a routed design. It
confirms that the transmit balls and ``eth_txc`` leave ODDRX1F cells of one
I/O type on the PLL output of ``sys_clk``, ``eth_txc`` with D0 high and D1
low, that the receive balls enter IDDRX1F cells clocked from the ``eth_rxc``
ball with one input delay setting, and that MDC and MDIO are driven and
sampled by fabric registers of ``sys_clk``. It takes the receive window of
section 4 that belongs to that setting, and it stops on any other. It takes
the routed arrivals of MDC and MDIO from the report, and the latest routed
arrival at the data inputs of the transmit ODDRX1F cells, which must meet
the assumed setup of 0.130 ns (``oddrx1f_txdata_setup``, the database's
OREG figure) within one period less the clock skew bound. nextpnr's own
timing has no setup figure for those inputs.

The check was run on variant A seed 4 and variant B seeds 2 and 3 of commit
62d21fe (``make -f flow/flow.mk VARIANT=... SEED=... io-check``), each
placed with the committed shell lock. Every run had the structure above.
The five receive balls hold MODE IDDRX1_ODDRX1 and the 39 delay steps of
SCLK_CENTERED, so the receive window at the balls is the centred one of
section 4. The figures that are the same in the three runs are listed
below, marked as the check marks them (P PLL of the routed design, T timing
database, C clock table, A assumed).

===============================================================  ==================  ====
Item                                                             Value               Mark
===============================================================  ==================  ====
Transmit clock period, PLL CLKOP (``sys_clk``)                   8.000 ns            P
Transmit clock to pin, data and ``eth_txc``, ODDRX1F and pad     2.702 to 2.709 ns   T
Receive clock period, from the ``eth_rxc`` ball without PLL      8.000 ns            C
Receive input delay, taken as SCLK_CENTERED                      39 steps            A
===============================================================  ==================  ====

The transmit and receive registers sit in the I/O cells, so the clock-to-pin
delay of the transmit balls and the window at the receive balls contain no
routed delay. The transmit clock is CLKOP itself, the reference of every
PLL phase, so no phase offset enters. The figures that come from the
routing differ between the runs and are listed below. MDC and MDIO times
run from the ``sys_clk`` edge at the launching register to the ball, and
the MDIO input time from the ball to the first synchronizer stage, each
with the pad buffer of the database.

==============================================  ==================  ==================  ==================
Routed figure (R)                               A seed 4            B seed 2            B seed 3
==============================================  ==================  ==================  ==================
Latest arrival at a transmit ODDRX1F input      3.892 ns            2.858 ns            2.881 ns
Ball of that arrival                            eth_txd[2]          eth_txd[2]          eth_tx_ctl
MDC clock to pin                                4.262 to 4.346 ns   3.987 to 4.071 ns   5.142 to 5.226 ns
MDIO clock to pin                               4.304 to 5.663 ns   4.070 to 4.695 ns   5.044 to 6.085 ns
MDIO pin to first synchronizer stage            3.380 to 3.463 ns   2.603 to 2.686 ns   1.801 to 1.884 ns
==============================================  ==================  ==================  ==================

The margins are listed below. A margin marked A rests on assumed figures.
The RGMII margins at the balls are the same in every run because every
RGMII register sits in its I/O cell. Only the transmit setup at the ODDRX1F
inputs and the MDIO data margins move with the routing.

=====================================  ===========  ===========  ===========  ====
Margin                                 A seed 4     B seed 2     B seed 3     Mark
=====================================  ===========  ===========  ===========  ====
Transmit, data setup at ODDRX1F        3.516 ns     4.550 ns     4.527 ns     A
Transmit, data after the clock edge    0.150 ns     0.150 ns     0.150 ns     A
Transmit, data before the clock edge   0.150 ns     0.150 ns     0.150 ns     A
Receive setup, each edge               0.630 ns     0.630 ns     0.630 ns     A
Receive hold, each edge                0.630 ns     0.630 ns     0.630 ns     A
MDC period                             112.000 ns   112.000 ns   112.000 ns
MDC high                               87.916 ns    87.916 ns    87.916 ns
MDC low                                103.916 ns   103.916 ns   103.916 ns
MDIO setup at the PHY                  235.699 ns   236.392 ns   236.157 ns   A
MDIO hold at the PHY                   253.058 ns   253.099 ns   252.918 ns   A
MDIO read setup at the synchronizer    185.729 ns   186.781 ns   186.428 ns   A
MDIO read hold at the synchronizer     23.111 ns    22.059 ns    22.412 ns    A
=====================================  ===========  ===========  ===========  ====

The assumed figures are the skew bound and ``oddrx1f_txdata_setup`` in the
transmit setup, TskewT, tDIA, tDIB and the trace mismatch in the transmit
window, TsetupT, TholdT, the trace mismatch, the centred window and the
step count of the receive margins, and the trace delay, with the skew bound
for the read margins, in the MDIO data margins. The MDC period, high and low
times rest on the tick counts, the limits of the standard and the routed
spread of MDC, with no assumed figure.

The routed designs of 2e6f401 (variant A seeds 2 and 4, variant B seed 1)
had no receive input delay and failed the receive hold by 1.780 ns, as
section 4 derives.

8 Verification Status
=====================

The following were run. The transmit and receive logic were simulated in
Icarus Verilog with the simulation models of the DDR cells, with the receive
clock delayed by 2 ns from the transmit clock to stand for the PHY delays,
and with the two clocks 250 ppm apart in either direction. The fabric logic
of each unit was placed and routed by nextpnr out of context. The I/O timing
check evaluated the budgets of sections 3, 4 and 6 on three routed designs
of 62d21fe, whose receive balls hold the input delay, and every margin is
positive.

The following were not run or remain open. The DELAYG simulation model is a
pass-through, so the testbenches do not see the delay. The receive window
with the delay is the data sheet's, not a routed figure, and the step count
that stands for SCLK_CENTERED is nextpnr's mapping. The figures marked A
have not been confirmed against the data sheets of the device or of a PHY,
and no PHY part is chosen. The pairing of the DDR cell samples into bytes
has not been checked against the vendor's simulation library or on
hardware. No board has been built, and nothing has been measured at the
balls.
