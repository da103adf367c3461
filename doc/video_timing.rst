.. ---------------------------------------------------------------------------
.. video_timing.rst   timing budget of the parallel video output
.. ---------------------------------------------------------------------------

=====================
Video Output Timing
=====================

1 Design
========

Video out drives a parallel RGB888 video transmitter with vid_red,
vid_green, vid_blue, vid_hsync, vid_vsync and vid_de (specification, section
11.1). All 27 outputs leave the output register (OREG) of their I/O logic on
the rising edge of ``vid_clk``, which enters from the 74.25 MHz video
oscillator on the PCLK ball clk_vid of bank 1 and drives a primary clock
network without a PLL. vid_pclk leaves an ODDRX1F on the same clock with D0
low and D1 high, so it rises on the falling edge of ``vid_clk``, in the
middle of each pixel. The transmitter samples on the rising edge of
vid_pclk. The balls are LVCMOS33 with 8 mA drive and fast slew (pin plan,
section 3).

Clock and data leave I/O registers of one clock in one bank, so the clock
network delay is common to both and drops out. Times below are counted from
the rising ``vid_clk`` edge at the leaves of that network.

2 Figures
=========

The figures of the budget are listed below. Figures marked T come from the
Trellis timing database, C from the clock table and A are assumed. No
transmitter part is chosen, so its input figures stand for a typical
parallel video transmitter and must be replaced by the data sheet of the
part fitted. The skew bound is quoted from the ECP5 and ECP5-5G Family Data
Sheet, section External Switching Characteristics, without a check against a
copy of it.

===========  ========================================================  =======  =======  ======
Symbol       Parameter                                                 Min      Max      Source
===========  ========================================================  =======  =======  ======
T            vid_clk period at 74.25 MHz                               13.468            C
t_HIGH       vid_clk high time at a duty cycle of 45 to 55 percent     6.061    7.407    A
t_CO,d       OREG (1.109 ns) and LVCMOS33 pad buffer, data balls       3.012    3.542    T
t_CO,c       ODDRX1F (0.861 to 0.865 ns) and pad buffer, vid_pclk      2.764    3.298    T
t_SKEW       primary clock skew between two leaves                              0.462    A
b            data trace against vid_pclk trace                         -0.100   0.100    A
t_SU         transmitter setup before rising vid_pclk                  1.200             A
t_H          transmitter hold after rising vid_pclk                    1.300             A
===========  ========================================================  =======  =======  ======

3 Budget
========

A pixel launched at edge 0 is at the balls from t_CO,d until the next
pixel, T + t_CO,d. vid_pclk rises at the balls at t_HIGH + t_CO,c. The
margins at the transmitter are derived below in ns.

=======  ================================================================  ========
Check    Terms                                                             Margin
=======  ================================================================  ========
Setup    t_HIGH,min + t_CO,c,min - t_CO,d,max - t_SKEW - b,max - t_SU      3.521
         = 6.061 + 2.764 - 3.542 - 0.462 - 0.100 - 1.200
Hold     T + t_CO,d,min - t_HIGH,max - t_CO,c,max - t_SKEW + b,min - t_H   3.913
         = 13.468 + 3.012 - 7.407 - 3.298 - 0.462 - 0.100 - 1.300
=======  ================================================================  ========

The transmitter may therefore need up to 4.721 ns of setup and 5.213 ns of
hold. The duty cycle of the oscillator takes the largest share of the
period, because vid_pclk is placed by the falling edge of ``vid_clk``.

4 Transmitter Control
=====================

The transmitter's I2C port (vid_scl, vid_sda) is timed in the I2C timing
document. vid_int_n is a static level and is not timed.

5 Check on the Routed Designs
=============================

The I/O timing check evaluates section 3 on a routed design. It confirms
that every video output sits in the output register of its I/O logic, that
vid_pclk leaves an ODDRX1F with D0 low and D1 high, and that both are
clocked by the global net driven from the clk_vid ball. It takes t_CO,d and
t_CO,c from the database for the I/O type of the routed balls.

The check was run on variant A seed 4 and variant B seeds 2 and 3 of commit
62d21fe (``make -f flow/flow.mk VARIANT=... SEED=... io-check``), each
placed with the committed shell lock. All 27 outputs and vid_pclk sit in
their I/O cells in every run, so the clock-to-pin delays are those of the
database, no routed delay enters, and the three runs give the same figures.
No PLL phase enters, because ``vid_clk`` comes from its ball. The figures
are listed below, marked as the check marks them (T timing database, C clock
table).

===================================  ===================  ====
Item                                 Value                Mark
===================================  ===================  ====
vid_clk period                       13.468 ns            C
Clock to pin, data (t_CO,d)          3.012 to 3.542 ns    T
Clock to pin, vid_pclk (t_CO,c)      2.764 to 3.298 ns    T
===================================  ===================  ====

The margins of the three runs are listed below. They equal those of section
3 and rest on assumed figures (A).

==========  ==========  ==========================================
Margin      All runs    Assumed figures
==========  ==========  ==========================================
Setup       3.521 ns    duty cycle, t_SKEW, b, t_SU
Hold        3.913 ns    duty cycle, t_SKEW, b, t_H
==========  ==========  ==========================================

The runs of 2e6f401 gave the same margins with the same structure.

6 Limits
========

The transmitter and board figures are assumed, and no transmitter part is
chosen. The database gives one pad buffer delay for each I/O type whatever
the drive and slew, and it has no figure for the distortion of the duty
cycle in the clock network, which moves the rising edge of vid_pclk. No
board exists, and nothing has been measured at the balls.
