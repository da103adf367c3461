..
   ---------------------------------------------------------------------------
   ethernet_timing.rst   RGMII interface timing budget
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
No input delay element is used in the FPGA.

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
derived in this document.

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
data leave the same type of I/O cell on the same clock in one bank, so their
clock-to-output delays track, and only the skew between balls and the board
traces enter the budget. The budget is listed below.

==================================================  ============  ======
Item                                                Value         Source
==================================================  ============  ======
Skew accepted at the PHY balls (RGMII TskewT)       +/-0.50 ns    A
Skew between FPGA balls, DDR output, aligned        +/-0.30 ns    A
Trace length mismatch, clock to data                +/-0.05 ns    A
Margin on each side                                 0.15 ns       D
==================================================  ============  ======

The ball-to-ball skew of the device is assumed from its generic DDR output
figures and must be taken from the device data sheet for an aligned X1 DDR
output at 125 MHz. The trace figure assumes lengths matched to within 7 mm.

4 Receive Budget
================

With its internal delay enabled, the PHY drives data that is valid for a
setup time before and a hold time after each ``eth_rxc`` edge at its balls.
After the board traces this window must cover the setup and hold times of
IDDRX1F for a centred input whose clock arrives on a primary clock ball. The
budget is listed below for each edge.

==================================================  ============  ======
Item                                                Value         Source
==================================================  ============  ======
PHY output setup before the clock (RGMII TsetupT)   1.20 ns       A
PHY output hold after the clock (RGMII TholdT)      1.20 ns       A
Trace length mismatch, clock to data                +/-0.05 ns    A
Setup available at the FPGA balls                   1.15 ns       D
Hold available at the FPGA balls                    1.15 ns       D
IDDRX1F setup, centred, clock on a PCLK ball        0.50 ns       A
IDDRX1F hold, centred, clock on a PCLK ball         0.50 ns       A
Setup margin                                        0.65 ns       D
Hold margin                                         0.65 ns       D
==================================================  ============  ======

The IDDRX1F figures stand for the device's generic X1 DDR input figures
with the clock and data centred at the balls and the clock on a PCLK ball,
which include the insertion delay of the primary clock. They must be taken
from the device data sheet, which must also confirm that such an input is
rated for 250 Mb/s on each line. If the hold margin turns out short, the PHY's
receive delay setting is the first adjustment, because the RTL has no input
delay element.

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

6 Verification Status
=====================

The following were run. The transmit and receive logic were simulated in
Icarus Verilog with the simulation models of the DDR cells, with the receive
clock delayed by 2 ns from the transmit clock to stand for the PHY delays,
and with the two clocks 250 ppm apart in either direction. The fabric logic
of each unit was placed and routed by nextpnr out of context.

The following were not run or remain open. nextpnr does not analyse input
and output timing against external delays, so neither budget above has been
checked by a tool. The figures marked A have not been confirmed against the
data sheets of the device or of a PHY, and no PHY part is chosen. The
pairing of the DDR cell samples into bytes has not been checked against the
vendor's simulation library or on hardware. No board has been built, and
nothing has been measured at the balls.
