.. ---------------------------------------------------------------------------
.. camera_timing.rst   timing budget of the parallel camera inputs
.. ---------------------------------------------------------------------------

=====================
Camera Input Timing
=====================

1 Design
========

Each camera port delivers D[9:0], HSYNC and VSYNC at 1.8 V, and the detector
samples them on the rising edge of the port's PCLK (specification, section
2.1). PCLK enters on the PCLKT ball of its bank (pin plan, section 2) and
drives a primary clock network without a PLL. The sampling edge inside the
device therefore follows the edge at the ball by the clock insertion delay.

D[9:2], HSYNC and VSYNC are captured in the input register of the I/O logic
next to each ball. D[1:0] are pinned but not used, because the pixel keeps
bits 9 to 2. No input delay cell is placed in the data path, and the
registers have no reset.

The registers carry the ``syn_useioff`` attribute. nextpnr 0.11 places a
register with this attribute in the I/O logic of the ball that drives it,
while a register without it stays in the fabric. The attribute needs an I/O
cell, so a run out of context must remove it after synthesis, and the
registers are then timed as fabric flip-flops.

2 Parameters
============

The figures of the budget are listed below. A figure marked assumed is not
taken from a data sheet of the parts on the board and must be replaced by the
sensor's and the device's data sheet figures for speed grade 7 before the
budget is signed off. The device figures apply to an input register on a
primary clock without an input delay, measured at the balls. They are the
tSU and tH of the ECP5 and ECP5-5G Family Data Sheet, section External
Switching Characteristics, for general I/O with a primary clock and no PLL,
quoted without a check against a copy of the data sheet, and the device
figure table holds them as ``t_su_pio`` and ``t_h_pio``.

===========  ========================================================  =====  =====  ====  ========
Symbol       Parameter                                                 Min    Max    Unit  Source
===========  ========================================================  =====  =====  ====  ========
t_PCLK       PCLK period at 74.25 MHz                                  13.47  -      ns    derived
t_HIGH       PCLK high time at a duty cycle of 45 to 55 percent        6.06   7.41   ns    assumed
t_LOW        PCLK low time at the same duty cycle                      6.06   7.41   ns    assumed
t_OD         sensor output delay from falling PCLK to D and syncs      0.0    5.0    ns    assumed
t_SKEW       skew between PCLK and any data trace at the balls         -0.3   0.3    ns    assumed
t_SU         device input register setup time                          -      0.0    ns    assumed
t_H          device input register hold time                           -      3.0    ns    assumed
===========  ========================================================  =====  =====  ====  ========

3 Budget
========

The sensor must launch D, HSYNC and VSYNC on the falling edge of PCLK, and
the device samples them on the following rising edge. Data is then settled
t_LOW,min - t_OD,max - t_SKEW before the sampling edge, and it holds
t_HIGH,min + t_OD,min - t_SKEW after it. The margins are derived below.

=======  =====================  ========  ========  ======
Check    Available at the ball  Required  Margin    Unit
=======  =====================  ========  ========  ======
Setup    6.06 - 5.0 - 0.3       0.0       0.76      ns
Hold     6.06 + 0.0 - 0.3       3.0       2.76      ns
=======  =====================  ========  ========  ======

The data must therefore be stable at the balls from t_SU + t_SKEW = 0.3 ns
before to t_H + t_SKEW = 3.3 ns after the rising edge of PCLK, a window of
3.6 ns in the period of 13.47 ns. Setup is the smaller margin. At the assumed
duty cycle, the budget holds for a sensor output delay of up to 5.76 ns.

4 Sensor Launching on the Rising Edge
=====================================

A sensor that launches on the rising edge of PCLK meets the hold time only
when its minimum output delay is at least t_H + t_SKEW = 3.3 ns. Such a
sensor is not supported as the design stands. It needs an input delay cell in
front of each input register, which moves the requirement from hold to setup,
and the budget must then be drawn again with the device's figures for that
mode.

5 Check on the Routed Designs
=============================

The I/O timing check evaluates section 3 on a routed design. For each camera
port it confirms that D[9:2], HSYNC and VSYNC sit in the input register of
their I/O logic without an input delay, that their clock is the global net
driven from the port's PCLK ball without a PLL, and that D[1:0] have no
load. The window of section 2 applies only to this structure.

The check was run on variant A seed 4 and variant B seeds 2 and 3 of commit
62d21fe (``make -f flow/flow.mk VARIANT=... SEED=... io-check``), each
placed with the committed shell lock. Both ports had the structure above in
every run, camera 1 of variant A included. The registers sit in the I/O
cells, so no routed delay lies between a ball and its register, and the
three runs give the same figures. No PLL phase enters, because PCLK comes
from its ball. The figures are listed below, marked as the check marks them
(T timing database, C clock table).

===============================================  ===================  ====
Item                                             Value                Mark
===============================================  ===================  ====
PCLK period                                      13.468 ns            C
Ball to input register, PAD to PADDI, LVCMOS18   1.228 to 1.352 ns    T
===============================================  ===================  ====

The ball-to-register delay is part of the data sheet window of section 2 and
is not added to it. The margins of the three runs are listed below.

==========  ==========  ==========  ===================================
Port        Setup       Hold        Assumed figures
==========  ==========  ==========  ===================================
Camera 0    0.761 ns    2.761 ns    duty cycle, t_OD, t_SKEW, t_SU, t_H
Camera 1    0.761 ns    2.761 ns    duty cycle, t_OD, t_SKEW, t_SU, t_H
==========  ==========  ==========  ===================================

Both margins rest on assumed figures only (A) and equal those of section 3.
The runs of 2e6f401 gave the same margins with the same structure. The
sensor control lines (SCL, SDA) are timed in the I2C timing document.
RESET_N, PWDN and FSIN are static levels and are not timed.
