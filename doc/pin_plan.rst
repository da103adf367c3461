..
   ---------------------------------------------------------------------------
   pin_plan.rst   pin and bank plan of the detector board
   ---------------------------------------------------------------------------

=================
Pin and Bank Plan
=================

1 Banks
=======

Both variants of the detector use one pinout on the LFE5U-85F in the CABGA554
package. The top module ``mtd_top`` has the same 144 port bits in both images,
and variant A keeps the second camera port pinned although it is idle. Every
interface sits on the side of the die that the board assigns to it, so the
cameras are on the left, the SDRAM and the system oscillator on the right, and
Ethernet and video out on the top. The board reset and the status LEDs use the
bottom bank. Bank 8 holds the configuration interface and carries no user I/O.

The pin count follows from the interfaces as shown below.

=================  =======================================================================  ====
Interface          Signals                                                                  Pins
=================  =======================================================================  ====
Camera 0           D[9:0], PCLK, HSYNC, VSYNC, SCL, SDA, RESET_N, PWDN, FSIN                18
Camera 1           D[9:0], PCLK, HSYNC, VSYNC, SCL, SDA, RESET_N, PWDN, FSIN                18
SDRAM control      CLK, CKE, CS_N, RAS_N, CAS_N, WE_N, BA[1:0], A[11:0], DQM[3:0]           24
SDRAM data         DQ[31:0]                                                                 32
25 MHz oscillator  CLK                                                                      1
RGMII Ethernet     TXC, TX_CTL, TXD[3:0], RXC, RX_CTL, RXD[3:0], MDC, MDIO, RESET_N, INT_N  16
Video out          R[7:0], G[7:0], B[7:0], PCLK, HSYNC, VSYNC, DE, SCL, SDA, INT_N, CLK     32
Board              RESET_N, LED[1:0]                                                        3
Total                                                                                       144
=================  =======================================================================  ====

The design therefore uses 144 of the 259 bonded user I/O, or 56 percent. The
bank assignment is listed below. The table is generated from the pin table
together with the device's I/O database, and each bank runs at a single VCCIO.

.. generated bank table begin

=====  ======  =====  =========================================================  ====  =========
Bank   Side    VCCIO  Interface                                                  Used  Available
=====  ======  =====  =========================================================  ====  =========
0      top     2.5 V  RGMII Ethernet and PHY management                          16    32
1      top     3.3 V  Video out                                                  32    40
2      right   3.3 V  SDRAM clock, control, address and mask, 25 MHz oscillator  25    32
3      right   3.3 V  SDRAM data                                                 32    48
4      bottom  3.3 V  Board reset and LEDs                                       3     14
6      left    1.8 V  Camera 1                                                   18    48
7      left    1.8 V  Camera 0                                                   18    32
8      bottom  -      not used                                                   0     13
Total                                                                            144   259
=====  ======  =====  =========================================================  ====  =========

.. generated bank table end

The fullest bank is bank 1, with 32 of 40 balls used, and every bank keeps at
least 7 balls in reserve. Of the 25 balls of bank 2, 24 serve the SDRAM and one
takes the oscillator.

2 Clock Inputs
==============

Each clock input is placed on a ball with a dedicated path into the clock
network, as listed below. A single-ended clock uses the true (T) ball of a
pair, because only the true ball connects to the primary clock path.

=========  ====  ====  =============  ======================================
Port       Ball  Bank  Ball function  Reason for the ball
=========  ====  ====  =============  ======================================
clk_25m    C25   2     URC_GPLL0T_IN  dedicated input of the upper-right PLL
cam0_pclk  N6    7     PCLKT7_0       primary clock pin of bank 7
cam1_pclk  H3    6     PCLKT6_1       primary clock pin of bank 6
eth_rxc    A12   0     PCLKT0_0       primary clock pin of bank 0
clk_vid    E13   1     PCLKT1_1       primary clock pin of bank 1
=========  ====  ====  =============  ======================================

The oscillator ball is the dedicated reference input of the upper-right PLL,
so the PLL sits at the upper right, next to the SDRAM controller that its
125 MHz outputs serve. Every clock of the design is listed below with its
source and expected frequency. The table is generated from the clock table.

.. generated clock table begin

=============  ==========  =========  =========  =============================  ===============
Clock          Kind        Source     Reference  Divider                        Frequency (MHz)
=============  ==========  =========  =========  =============================  ===============
clk_25m        input pin   clk_25m    -          -                              25.000
cam0_clk       input pin   cam0_pclk  -          -                              74.250
cam1_clk       input pin   cam1_pclk  -          -                              74.250
eth_rx_clk     input pin   eth_rxc    -          -                              125.000
vid_clk        input pin   clk_vid    -          -                              74.250
sys_pll        PLL VCO     EHXPLLL    clk_25m    input 1, feedback 5 via CLKOP  625.000
sys_clk        PLL output  CLKOP      sys_pll    5                              125.000
sdram_fwd_clk  PLL output  CLKOS      sys_pll    5                              125.000
pix_clk        PLL output  CLKOS2     sys_pll    7                              89.286
fit_clk        PLL output  CLKOS3     sys_pll    9                              69.444
=============  ==========  =========  =========  =============================  ===============

.. generated clock table end

The VCO runs at 25 MHz / 1 x 5 x 5 = 625 MHz, with an input divider of 1, a
feedback divider of 5 and the feedback taken from CLKOP at a divider of 5. This
lies inside the PLL's VCO range of 400 to 800 MHz, and the phase detector runs
at 25 MHz. The phase of ``sdram_fwd_clk`` is set by the SDRAM timing budget and
does not change its frequency.

The constraint file carries a FREQUENCY statement for each of the five clock
inputs. nextpnr derives the four PLL outputs from the 25 MHz statement and the
divider settings, so they carry no statement of their own.

3 I/O Standards and Settings
============================

Each bank runs at the VCCIO of its interface, and every pin of a bank uses the
LVCMOS standard of that voltage. The settings by signal group are listed below.
Drive is given in mA, and "default" means that no drive is written.

==============================  ========  =======  ====  ====  ==========
Signal group                    Standard  Drive    Slew  Pull  Open drain
==============================  ========  =======  ====  ====  ==========
Camera data and PCLK            LVCMOS18  -        -     none  -
Camera HSYNC and VSYNC          LVCMOS18  -        -     down  -
Camera SCL and SDA              LVCMOS18  default  slow  up    on
Camera RESET_N, PWDN and FSIN   LVCMOS18  default  slow  none  -
SDRAM, every pin                LVCMOS33  8        fast  none  -
25 MHz oscillator               LVCMOS33  -        -     none  -
RGMII transmit                  LVCMOS25  default  fast  none  -
RGMII receive                   LVCMOS25  -        -     none  -
MDC and PHY RESET_N             LVCMOS25  default  slow  none  -
MDIO                            LVCMOS25  default  slow  up    -
PHY INT_N                       LVCMOS25  -        -     up    -
Video RGB, PCLK, HS, VS and DE  LVCMOS33  8        fast  none  -
Video SCL and SDA               LVCMOS33  default  slow  up    on
Video INT_N                     LVCMOS33  -        -     up    -
74.25 MHz oscillator            LVCMOS33  -        -     none  -
Board reset                     LVCMOS33  -        -     up    -
LEDs                            LVCMOS33  4        slow  none  -
==============================  ========  =======  ====  ====  ==========

The sync inputs are pulled down so that an unplugged camera holds them at a
defined level and is reported as lost rather than producing spurious frames.
The I2C lines, MDIO and the interrupt inputs are pulled up because their
drivers release them when idle. The internal pull-ups only hold the idle
level. The board is assumed to carry the I2C and MDIO pull-ups that set the
rise time of each bus. The SDRAM data lines carry no pull, to avoid a static
current on a bus that is driven by the controller or the memory whenever it is
sampled.

Every pin states its pull mode. The ECP5 default is a pull-down, which would
otherwise load the open-drain lines and the interrupt inputs.

Two settings depart from the usual pattern, because of how nextpnr 0.11 writes
the I/O configuration:

* nextpnr writes a drive strength only for LVCMOS33. A DRIVE on a 1.8 V or
  2.5 V pin is dropped with a warning, so those outputs keep the device's
  default drive and the tables show "default". The RGMII transmit outputs
  therefore run at that default rather than at a chosen 8 mA.
* An open-drain pin carries no DRIVE. The drive and open-drain settings share
  configuration bits, and a 3.3 V pin with both DRIVE=4 and OPENDRAIN=ON
  produced bits that match neither setting. Without DRIVE, nextpnr writes its
  own 8 mA default ahead of the open-drain setting. The open-drain setting
  clears exactly the bits that the 8 mA drive sets, so no stray bit remains.

4 Pin Tables
============

The tables of this section are generated from the pin table by
``tools/make_pin_tables.py``, and the ``lpf`` target of ``flow/flow.mk``
rewrites them together with the constraint file. Ports are listed by interface
in the order of the pin table. The ball function column gives the ball's
special function from the device's I/O database, and a bus is placed in ball
order.

.. generated pin tables begin

4.1 Camera 0
------------

The 18 pins of this interface are placed in bank 7 on the left side, as listed
below.

============  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
Port          Direction  Ball  Bank  Standard  Drive (mA)  Slew  Pull  Open drain  Ball function
============  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
cam0_data[0]  in         H6    7     LVCMOS18  -           -     NONE  -           -
cam0_data[1]  in         J6    7     LVCMOS18  -           -     NONE  -           -
cam0_data[2]  in         K6    7     LVCMOS18  -           -     NONE  -           -
cam0_data[3]  in         H4    7     LVCMOS18  -           -     NONE  -           -
cam0_data[4]  in         L5    7     LVCMOS18  -           -     NONE  -           -
cam0_data[5]  in         K5    7     LVCMOS18  -           -     NONE  -           GR_PCLK7_1
cam0_data[6]  in         J4    7     LVCMOS18  -           -     NONE  -           -
cam0_data[7]  in         M6    7     LVCMOS18  -           -     NONE  -           GR_PCLK7_0
cam0_data[8]  in         M4    7     LVCMOS18  -           -     NONE  -           -
cam0_data[9]  in         K4    7     LVCMOS18  -           -     NONE  -           PCLKT7_1
cam0_pclk     in         N6    7     LVCMOS18  -           -     NONE  -           PCLKT7_0
cam0_hsync    in         L4    7     LVCMOS18  -           -     DOWN  -           PCLKC7_1
cam0_vsync    in         N5    7     LVCMOS18  -           -     DOWN  -           PCLKC7_0
cam0_scl      out        F1    7     LVCMOS18  default     SLOW  UP    ON          -
cam0_sda      inout      E4    7     LVCMOS18  default     SLOW  UP    ON          -
cam0_reset_n  out        F3    7     LVCMOS18  default     SLOW  NONE  -           -
cam0_pwdn     out        F5    7     LVCMOS18  default     SLOW  NONE  -           -
cam0_fsin     out        F4    7     LVCMOS18  default     SLOW  NONE  -           -
============  =========  ====  ====  ========  ==========  ====  ====  ==========  =============

4.2 Camera 1
------------

The 18 pins of this interface are placed in bank 6 on the left side, as listed
below.

============  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
Port          Direction  Ball  Bank  Standard  Drive (mA)  Slew  Pull  Open drain  Ball function
============  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
cam1_data[0]  in         H1    6     LVCMOS18  -           -     NONE  -           PCLKC6_0
cam1_data[1]  in         K2    6     LVCMOS18  -           -     NONE  -           GR_PCLK6_0
cam1_data[2]  in         J1    6     LVCMOS18  -           -     NONE  -           -
cam1_data[3]  in         K3    6     LVCMOS18  -           -     NONE  -           GR_PCLK6_1
cam1_data[4]  in         L3    6     LVCMOS18  -           -     NONE  -           -
cam1_data[5]  in         L2    6     LVCMOS18  -           -     NONE  -           -
cam1_data[6]  in         M1    6     LVCMOS18  -           -     NONE  -           -
cam1_data[7]  in         K1    6     LVCMOS18  -           -     NONE  -           -
cam1_data[8]  in         L1    6     LVCMOS18  -           -     NONE  -           -
cam1_data[9]  in         N1    6     LVCMOS18  -           -     NONE  -           -
cam1_pclk     in         H3    6     LVCMOS18  -           -     NONE  -           PCLKT6_1
cam1_hsync    in         J3    6     LVCMOS18  -           -     DOWN  -           PCLKC6_1
cam1_vsync    in         H2    6     LVCMOS18  -           -     DOWN  -           PCLKT6_0
cam1_scl      out        P5    6     LVCMOS18  default     SLOW  UP    ON          -
cam1_sda      inout      P6    6     LVCMOS18  default     SLOW  UP    ON          -
cam1_reset_n  out        P4    6     LVCMOS18  default     SLOW  NONE  -           -
cam1_pwdn     out        M3    6     LVCMOS18  default     SLOW  NONE  -           -
cam1_fsin     out        N3    6     LVCMOS18  default     SLOW  NONE  -           -
============  =========  ====  ====  ========  ==========  ====  ====  ==========  =============

4.3 SDRAM clock, control, address and mask
------------------------------------------

The 24 pins of this interface are placed in bank 2 on the right side, as listed
below.

==============  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
Port            Direction  Ball  Bank  Standard  Drive (mA)  Slew  Pull  Open drain  Ball function
==============  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
sdram_clk       out        H23   2     LVCMOS33  8           FAST  NONE  -           -
sdram_cke       out        K21   2     LVCMOS33  8           FAST  NONE  -           -
sdram_cs_n      out        F22   2     LVCMOS33  8           FAST  NONE  -           -
sdram_ras_n     out        F23   2     LVCMOS33  8           FAST  NONE  -           -
sdram_cas_n     out        H21   2     LVCMOS33  8           FAST  NONE  -           -
sdram_we_n      out        J21   2     LVCMOS33  8           FAST  NONE  -           -
sdram_ba[0]     out        E23   2     LVCMOS33  8           FAST  NONE  -           -
sdram_ba[1]     out        F24   2     LVCMOS33  8           FAST  NONE  -           -
sdram_addr[0]   out        C23   2     LVCMOS33  8           FAST  NONE  -           -
sdram_addr[1]   out        C24   2     LVCMOS33  8           FAST  NONE  -           -
sdram_addr[2]   out        D23   2     LVCMOS33  8           FAST  NONE  -           -
sdram_addr[3]   out        D24   2     LVCMOS33  8           FAST  NONE  -           -
sdram_addr[4]   out        B26   2     LVCMOS33  8           FAST  NONE  -           -
sdram_addr[5]   out        B24   2     LVCMOS33  8           FAST  NONE  -           -
sdram_addr[6]   out        D25   2     LVCMOS33  8           FAST  NONE  -           -
sdram_addr[7]   out        E26   2     LVCMOS33  8           FAST  NONE  -           -
sdram_addr[8]   out        E24   2     LVCMOS33  8           FAST  NONE  -           -
sdram_addr[9]   out        D26   2     LVCMOS33  8           FAST  NONE  -           -
sdram_addr[10]  out        F25   2     LVCMOS33  8           FAST  NONE  -           -
sdram_addr[11]  out        F26   2     LVCMOS33  8           FAST  NONE  -           -
sdram_dqm[0]    out        L22   2     LVCMOS33  8           FAST  NONE  -           -
sdram_dqm[1]    out        K22   2     LVCMOS33  8           FAST  NONE  -           GR_PCLK2_1
sdram_dqm[2]    out        J23   2     LVCMOS33  8           FAST  NONE  -           -
sdram_dqm[3]    out        M21   2     LVCMOS33  8           FAST  NONE  -           GR_PCLK2_0
==============  =========  ====  ====  ========  ==========  ====  ====  ==========  =============

4.4 SDRAM data
--------------

The 32 pins of this interface are placed in bank 3 on the right side, as listed
below.

============  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
Port          Direction  Ball  Bank  Standard  Drive (mA)  Slew  Pull  Open drain  Ball function
============  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
sdram_dq[0]   inout      H24   3     LVCMOS33  8           FAST  NONE  -           PCLKT3_1
sdram_dq[1]   inout      J24   3     LVCMOS33  8           FAST  NONE  -           PCLKC3_1
sdram_dq[2]   inout      H25   3     LVCMOS33  8           FAST  NONE  -           PCLKT3_0
sdram_dq[3]   inout      H26   3     LVCMOS33  8           FAST  NONE  -           PCLKC3_0
sdram_dq[4]   inout      K25   3     LVCMOS33  8           FAST  NONE  -           GR_PCLK3_0
sdram_dq[5]   inout      J26   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[6]   inout      K24   3     LVCMOS33  8           FAST  NONE  -           GR_PCLK3_1
sdram_dq[7]   inout      L24   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[8]   inout      L25   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[9]   inout      M26   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[10]  inout      K26   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[11]  inout      L26   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[12]  inout      N26   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[13]  inout      N24   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[14]  inout      M24   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[15]  inout      P23   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[16]  inout      P22   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[17]  inout      P21   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[18]  inout      N23   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[19]  inout      R23   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[20]  inout      T22   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[21]  inout      R21   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[22]  inout      T23   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[23]  inout      V23   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[24]  inout      U22   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[25]  inout      U21   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[26]  inout      U23   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[27]  inout      W23   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[28]  inout      V21   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[29]  inout      W22   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[30]  inout      W21   3     LVCMOS33  8           FAST  NONE  -           -
sdram_dq[31]  inout      T24   3     LVCMOS33  8           FAST  NONE  -           -
============  =========  ====  ====  ========  ==========  ====  ====  ==========  =============

4.5 25 MHz oscillator
---------------------

The 1 pin of this interface are placed in bank 2 on the right side, as listed
below.

=======  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
Port     Direction  Ball  Bank  Standard  Drive (mA)  Slew  Pull  Open drain  Ball function
=======  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
clk_25m  in         C25   2     LVCMOS33  -           -     NONE  -           URC_GPLL0T_IN
=======  =========  ====  ====  ========  ==========  ====  ====  ==========  =============

4.6 RGMII Ethernet and PHY management
-------------------------------------

The 16 pins of this interface are placed in bank 0 on the top side, as listed
below.

===========  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
Port         Direction  Ball  Bank  Standard  Drive (mA)  Slew  Pull  Open drain  Ball function
===========  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
eth_txc      out        E10   0     LVCMOS25  default     FAST  NONE  -           -
eth_tx_ctl   out        D10   0     LVCMOS25  default     FAST  NONE  -           -
eth_txd[0]   out        C10   0     LVCMOS25  default     FAST  NONE  -           -
eth_txd[1]   out        B10   0     LVCMOS25  default     FAST  NONE  -           -
eth_txd[2]   out        A10   0     LVCMOS25  default     FAST  NONE  -           -
eth_txd[3]   out        A11   0     LVCMOS25  default     FAST  NONE  -           -
eth_rxc      in         A12   0     LVCMOS25  -           -     NONE  -           PCLKT0_0
eth_rx_ctl   in         A13   0     LVCMOS25  -           -     NONE  -           PCLKC0_0
eth_rxd[0]   in         C11   0     LVCMOS25  -           -     NONE  -           GR_PCLK0_1
eth_rxd[1]   in         B11   0     LVCMOS25  -           -     NONE  -           GR_PCLK0_0
eth_rxd[2]   in         E11   0     LVCMOS25  -           -     NONE  -           PCLKT0_1
eth_rxd[3]   in         D11   0     LVCMOS25  -           -     NONE  -           PCLKC0_1
eth_mdc      out        E8    0     LVCMOS25  default     SLOW  NONE  -           -
eth_mdio     inout      D8    0     LVCMOS25  default     SLOW  UP    -           -
eth_reset_n  out        D9    0     LVCMOS25  default     SLOW  NONE  -           -
eth_int_n    in         C9    0     LVCMOS25  -           -     UP    -           -
===========  =========  ====  ====  ========  ==========  ====  ====  ==========  =============

4.7 Video out
-------------

The 32 pins of this interface are placed in bank 1 on the top side, as listed
below.

============  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
Port          Direction  Ball  Bank  Standard  Drive (mA)  Slew  Pull  Open drain  Ball function
============  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
vid_red[0]    out        A14   1     LVCMOS33  8           FAST  NONE  -           -
vid_red[1]    out        A15   1     LVCMOS33  8           FAST  NONE  -           -
vid_red[2]    out        D16   1     LVCMOS33  8           FAST  NONE  -           -
vid_red[3]    out        E16   1     LVCMOS33  8           FAST  NONE  -           -
vid_red[4]    out        B16   1     LVCMOS33  8           FAST  NONE  -           -
vid_red[5]    out        C16   1     LVCMOS33  8           FAST  NONE  -           -
vid_red[6]    out        A16   1     LVCMOS33  8           FAST  NONE  -           -
vid_red[7]    out        A17   1     LVCMOS33  8           FAST  NONE  -           -
vid_green[0]  out        B17   1     LVCMOS33  8           FAST  NONE  -           -
vid_green[1]  out        C17   1     LVCMOS33  8           FAST  NONE  -           -
vid_green[2]  out        D17   1     LVCMOS33  8           FAST  NONE  -           -
vid_green[3]  out        E17   1     LVCMOS33  8           FAST  NONE  -           -
vid_green[4]  out        C18   1     LVCMOS33  8           FAST  NONE  -           -
vid_green[5]  out        D18   1     LVCMOS33  8           FAST  NONE  -           -
vid_green[6]  out        E19   1     LVCMOS33  8           FAST  NONE  -           -
vid_green[7]  out        D19   1     LVCMOS33  8           FAST  NONE  -           -
vid_blue[0]   out        C19   1     LVCMOS33  8           FAST  NONE  -           -
vid_blue[1]   out        B19   1     LVCMOS33  8           FAST  NONE  -           -
vid_blue[2]   out        A18   1     LVCMOS33  8           FAST  NONE  -           -
vid_blue[3]   out        A19   1     LVCMOS33  8           FAST  NONE  -           -
vid_blue[4]   out        A21   1     LVCMOS33  8           FAST  NONE  -           -
vid_blue[5]   out        A22   1     LVCMOS33  8           FAST  NONE  -           -
vid_blue[6]   out        B21   1     LVCMOS33  8           FAST  NONE  -           -
vid_blue[7]   out        C21   1     LVCMOS33  8           FAST  NONE  -           -
vid_pclk      out        C13   1     LVCMOS33  8           FAST  NONE  -           GR_PCLK1_0
vid_hsync     out        B13   1     LVCMOS33  8           FAST  NONE  -           -
vid_vsync     out        B14   1     LVCMOS33  8           FAST  NONE  -           -
vid_de        out        C14   1     LVCMOS33  8           FAST  NONE  -           GR_PCLK1_1
vid_scl       out        E14   1     LVCMOS33  default     SLOW  UP    ON          PCLKC1_1
vid_sda       inout      D13   1     LVCMOS33  default     SLOW  UP    ON          PCLKT1_0
vid_int_n     in         D14   1     LVCMOS33  -           -     UP    -           PCLKC1_0
clk_vid       in         E13   1     LVCMOS33  -           -     NONE  -           PCLKT1_1
============  =========  ====  ====  ========  ==========  ====  ====  ==========  =============

4.8 Board reset and LEDs
------------------------

The 3 pins of this interface are placed in bank 4 on the bottom side, as listed
below.

=======  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
Port     Direction  Ball  Bank  Standard  Drive (mA)  Slew  Pull  Open drain  Ball function
=======  =========  ====  ====  ========  ==========  ====  ====  ==========  =============
reset_n  in         AA22  4     LVCMOS33  -           -     UP    -           -
led[0]   out        AA23  4     LVCMOS33  4           SLOW  NONE  -           -
led[1]   out        AB24  4     LVCMOS33  4           SLOW  NONE  -           -
=======  =========  ====  ====  ========  ==========  ====  ====  ==========  =============

.. generated pin tables end

5 Free and Reserved Balls
=========================

The balls that stay free on purpose are listed below. The PLL inputs are kept
free so that a later PLL can take its dedicated input, and the VREF balls so
that a referenced standard stays possible in their banks.

================  =============================  ==========
Balls             Function                       Banks
================  =============================  ==========
C2, C1            ULC_GPLL0 true and complement  7
A2, A3            ULC_GPLL1 true and complement  0
A24, A25          URC_GPLL1 true and complement  1
C26               URC_GPLL0 complement           2
W25, W24          LRC_GPLL0 true and complement  3
W2, W3            LLC_GPLL0 true and complement  6
H5, N2, H22, N25  VREF                           7, 6, 2, 3
13 balls          configuration                  8
================  =============================  ==========

The other unused balls of each bank are spare. They are not constrained, and
nextpnr leaves them unconfigured.

6 Constraint Sources and Checks
===============================

The pinout is kept in three tables, and the constraint file is generated from
them. The files are listed below.

==========================  ====================================================
File                        Content
==========================  ====================================================
``constraints/pins.csv``    one row per port bit with ball, bank, standard,
                            drive, slew, pull, open drain, function and
                            interface
``constraints/clocks.csv``  every clock with its source, PLL dividers, expected
                            frequency and the net that nextpnr reports
``constraints/flow.csv``    the required and forbidden options of the
                            synthesis, place-and-route and packing lines
``constraints/mtd.lpf``     generated by ``tools/make_lpf.py`` from the pin and
                            clock tables
==========================  ====================================================

The targets of ``flow/flow.mk`` are listed below. The file is run from the top
of the checkout, with ``VARIANT`` set to A or B. Each stage keeps a stamp file
with the tool version and the hash of its inputs, and it runs again only when
that content changes. A fresh checkout with new file dates therefore reuses
the results in ``build/``.

====================  =========================================================
Target                Action
====================  =========================================================
``synth``             Yosys synthesis to ``$(BUILD)/synth.json``
``pnr``               nextpnr place and route with the committed seed
``pack``              bitstream from the routed configuration
``pack-check``        synthesis, nextpnr packing only, then the constraint
                      check with the synthesized ports
``lpf``               regenerates the constraint file and the generated tables
                      of this document
``constraint-check``  runs the constraint check on the committed files
``constraint-test``   runs the constraint check on every planted fault
``report-check``      compares the place-and-route report and log with the
                      clock table
====================  =========================================================

``tools/check_constraints.py`` prints one line for each of the checks below
and exits with a non-zero status when any of them fails. A check whose inputs
cannot be read fails.

===========  ==================================================================
Check        Rule
===========  ==================================================================
ports        every port bit of ``mtd_top`` is in the pin table exactly once,
             with its direction and interface
balls        every ball exists in the CABGA554 package and is used once, its
             bank in the I/O database equals the table, its bank and side match
             the interface, no configuration or unused PLL input ball is taken,
             and every bus is placed in ball order
clockpins    every clock input is on a PCLKT ball of its own bank, and the PLL
             reference on a GPLL true input
standards    the standard's voltage equals the bank's VCCIO, one VCCIO per bank,
             legal drive, slew, pull and open-drain values, DRIVE only on 3.3 V
             push-pull pins
clocks       the PLL dividers give the listed VCO and output frequencies inside
             the PLL's ranges
lpf          every statement of the constraint file parses and matches the
             tables, every FREQUENCY matches the clock table, and the file
             equals a fresh generation
document     the generated tables of this document match the pin and clock
             tables
flow         the tool lines of ``flow/flow.mk`` match the flow table, no tool
             runs outside a listed stage, and the committed seed is 1
report       with ``--report`` and ``--pnr-log``, every clock of the clock table
             is found in the nextpnr results at its listed frequency
netlist      with ``--netlist``, the ports of the synthesized ``mtd_top`` match
             the port list
===========  ==================================================================

The check exists because nextpnr accepts several faults without a message. It
ignores an LPF statement with an unknown keyword and a LOCATE of a port that
does not exist, and it packs a bank whose pins mix 3.3 V and 2.5 V standards.
An IOBUF key that it does not know only draws a warning, and an illegal slew or
pull value is only rejected later by ``ecppack``.

The report check expects every clock in the Fmax section of the report, except
``sdram_fwd_clk``. That clock only drives the output register of the SDRAM
clock pin, so it has no register-to-register path and no Fmax. It is found
through its derived constraint line in the nextpnr log instead, which is why
the report check also needs the log.

The ``constraint-test`` target runs the check on the committed files, which must
pass, and on every case under ``tests/cases/constraints``. Each case plants one
fault in a copy of the files and must fail with its expected message. The
cases cover a pin moved to another legal ball, a FREQUENCY divided by ten, a
changed speed grade, a 3.3 V standard in a 1.8 V bank, a clock on a non-clock
ball, a duplicated ball, a missing port and an unknown LPF statement, among
others.

A pin moved consistently in the pin table and the constraint file is caught by
the generated tables of this document, which then no longer match. A fault
that is planted in the tables and regenerated into both files by the ``lpf``
target is a change of the pinout, and no check can tell it from one.

7 Verification Status
=====================

The constraint file was run through nextpnr-ecp5 0.11.1 on a stub top that
carries all 144 ports with the PLL, DDR output and input registers on the
RGMII and SDRAM clock pins, tristate buffers on the bidirectional pins and a
register path in every clock domain except the forwarded SDRAM clock. The stub
was built with the rules of ``flow/flow.mk``, and the place-and-route line was
as follows, with the build folder left out.

.. code-block:: text

   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/mtd.lpf
       --json synth.json --write pnr_seed1.json --textcfg mtd_seed1.config
       --report report_seed1.json --placer static --seed 1 --ignore-rel-clk
       --log pnr_seed1.log

The results are listed below.

==============================  ==================================================
Item                            Result
==============================  ==================================================
I/O placed at their balls       144 of 144
PLL placement                   ``EHXPLL_UR``, the upper-right PLL
Derived PLL output constraints  125.0, 125.0, 89.3 and 69.4 MHz
Warnings and errors             none
Bitstream                       packed by ``ecppack --compress``
Constraint check                every check passes, with report, log and netlist
==============================  ==================================================

The stub is not part of the design, and its timing results say nothing about
the detector.

The following were not run or remain open. The check has not yet been applied
to the synthesized detector or to its place-and-route report. In the unpacked
bitstream the 3.3 V bidirectional open-drain pin ``vid_sda`` shows two
configuration bits that match no I/O type, and whether they equal the vendor
tool's encoding has not been checked. No board has been built, and the drive,
slew and pull settings have not been measured at the pins.
