.. ---------------------------------------------------------------------------
.. i2c_timing.rst   timing budget of the sensor and transmitter I2C ports
.. ---------------------------------------------------------------------------

=================
I2C Port Timing
=================

1 Design
========

Three I2C masters (``mtd_i2c_master``) serve camera 0, camera 1 and the
video transmitter in fast mode (specification, section 10.1). Each drives
SCL and SDA low or releases them from fabric registers of ``sys_clk``
through the output enable of an open-drain ball, and samples SDA through a
two-stage synchronizer. The camera balls are LVCMOS18 in banks 7 and 6, and
the transmitter balls LVCMOS33 in bank 1, all with slow slew and a pull-up.
SCL is never read back, so a target cannot stretch the clock.

Every transaction is a sequence of cells of 8 ns clocks. A START, data,
acknowledge, release or settle cell takes 320 clocks (2.56 us) and a STOP
or clear cell 512 clocks (4.096 us). The events of the cells are listed
below. A tick is counted from the clock edge that starts the cell, and the
settle cell has none, with both lines released for the whole cell.

============  =====  =========================================================
Event         Tick   In which cells
============  =====  =========================================================
SCL low       0      data, acknowledge, release, STOP and clear cells
SDA change    48     data and acknowledge cells, SDA low in the STOP and
                     clear cells, SDA released in the release cell
SCL release   204    data, acknowledge, release, STOP and clear cells
SDA fall      160    START cell, with SCL high for the whole cell
SDA sample    248    data and acknowledge cells, ball sampled at tick 246
SDA release   336    STOP and clear cells
SDA sample    511    clear cell, ball sampled at tick 509
Cell end      319    START, data, acknowledge, release and settle cells
Cell end      511    STOP and clear cells
============  =====  =========================================================

A repeated START is a release cell followed by a START cell. The master
gives done when the STOP cell ends, so the next START cell can follow the
STOP cell at once and never earlier. A command that has waited for the bus
clear after a reset starts at once after the last clear cell, and a new
command from the register file three clocks or more after a STOP cell.

After every reset the master clears the bus before its first START, as the
I2C-bus specification and user manual describes in section 3.1.16 (bus
clear). It sends a settle cell, then clear cells until SDA is sampled high
at the end of one. A clear cell has the events of a STOP cell, so the
master holds SDA low while SCL rises and releases it in the SCL high phase.
A target that a reset left in the middle of a byte, driving SDA low, is
clocked one bit a clear cell. In the first clear cell in which it releases
SDA, the release by the master is a STOP in the same SCL high phase, and
the STOP returns every target to idle. A target left inside a byte with
SDA released is stopped by the first clear cell in the same way. SDA
sampled high at tick 511 shows that the STOP has taken place, because SDA
was low at the SCL rise of the cell. An SCL low phase between a high sample
and the STOP would clock a transmitting target on to its next bit, which
can be a zero that blocks the STOP.

A target holding its acknowledge lets SDA go in the first clear cell, and a
transmitting target by the acknowledge of its byte, within nine clear
cells. The bus clear lasts 320 + 512n clocks from the end of the reset with
n clear cells. It takes 832 clocks (6.656 us) with one clear cell, which is
the case when no target holds SDA, and at most 4,928 clocks (39.424 us)
with nine.

While SDA stays low at the end of a clear cell, the master repeats clear
cells without limit, one every 4.096 us. A target that never releases SDA
therefore holds the master in the bus clear, and a command that waits for
the clear stays busy until the target lets go. Such a target must be reset
through its own reset line or power.

2 Figures
=========

The figures of the budget are listed below. The limits marked S are those of
the I2C-bus specification for fast mode. D marks a setting of the design
that the budget table holds.

===========  ====================================================  =======  =======  ======
Symbol       Parameter                                             Min      Max      Source
===========  ====================================================  =======  =======  ======
t_SCL        SCL clock period, 400 kHz                             2500 ns           S
t_LOW        SCL low period                                        1300 ns           S
t_HIGH       SCL high period                                       600 ns            S
t_SU;DAT     data setup                                            100 ns            S
t_HD;DAT     data hold                                             0 ns              S
t_VD;DAT     data valid after SCL low                                       900 ns   S
t_SU;STA     repeated START setup                                  600 ns            S
t_HD;STA     START hold                                            600 ns            S
t_SU;STO     STOP setup                                            600 ns            S
t_BUF        bus free time between STOP and START                  1300 ns           S
t_r          rise time of SDA and SCL                                       300 ns   S
t_f          fall time of SDA and SCL                                       300 ns   S
Gap          clocks from the end of a STOP or clear cell to the    0                 D
             next START cell
Stages       synchronizer stages on SDA                            2                 D
===========  ====================================================  =======  =======  ======

Every rise and every fall takes the specification's limit, which bounds any
device and any bus within fast mode. No figure of the budget is assumed,
except the clock skew bound of the device figures that the read margins
take.

3 Budget
========

Each margin is a number of clocks, less the edge times of the bus and the
spread of the routed output paths, less the limit. The routed paths add no
more than a few nanoseconds, so the margins below are given for paths
without spread. Section 4 lists them with the routed figures.

==========================  =====================================  =========
Check                       Terms                                  Margin
==========================  =====================================  =========
SCL period                  320 clocks - t_SCL                     60 ns
SCL low                     204 clocks - t_f - t_LOW               32 ns
SCL high                    116 clocks - t_r - t_HIGH              28 ns
Data setup                  156 clocks - t_r - t_SU;DAT            848 ns
Data hold                   48 clocks - t_f - t_HD;DAT             84 ns
START hold                  160 clocks - t_f - t_HD;STA            380 ns
Repeated START setup        276 clocks - t_r - t_SU;STA            1308 ns
STOP setup                  132 clocks - t_r - t_SU;STO            156 ns
Bus free                    336 clocks - t_r - t_BUF               1088 ns
Read data setup             246 clocks - t_f - t_VD;DAT            768 ns
Read data hold              74 clocks + t_HD;DAT                   592 ns
==========================  =====================================  =========

The bus free time runs from the SDA release at tick 336 of the STOP cell, or
of the last clear cell, to the SDA fall at tick 160 of the next START cell,
175 + 1 + 160 = 336 clocks with no gap. It needs 200 clocks, 1.3 us and a
rise of 300 ns.

The SCL low time needs 200 clocks, 1.3 us and a fall of 300 ns, and the
SCL high time 112.5 clocks, 0.6 us and a rise. The release at tick 204
gives both, with margins of 32 ns and 28 ns. The STOP release must follow
the SCL release by at least 112.5 clocks as well, which is why the STOP
cell is longer than a bit.

A clear cell has the ticks of a STOP cell, so the rows of SCL low and high,
data setup and hold, STOP setup and bus free hold for it with the same
margins. Its SCL high phase is 308 clocks, and after the settle cell SCL
has been high for 320 clocks before the first clear cell pulls it low. A
clear cell contains no START. The START cell that follows the last clear
cell lets SDA fall 308 + 160 = 468 clocks after the SCL release, more than
the 276 clocks of the repeated START setup row. The SDA sample of a clear
cell takes the ball at tick 509, 173 clocks
(1.384 us) after the SDA release, which leaves 1.084 us after a rise of
300 ns.

4 Check on the Routed Designs
=============================

The I/O timing check evaluates section 3 for each of the three ports on a
routed design. It confirms that SCL and SDA are open-drain balls driven from
the fabric through their output enable, with a constant low on the data
input, and that the enables are launched and SDA is sampled on ``sys_clk``.
It takes the routed arrival at each output enable and from the SDA ball to
its first synchronizer stage from the report, adds the pad buffer delays of
the database, and reads the tick counts from ``mtd_i2c_master``.

The check was run on variant A seed 4 and variant B seeds 2 and 3 of commit
62d21fe (``make -f flow/flow.mk VARIANT=... SEED=... io-check``), each
placed with the committed shell lock. The drive and sample registers are
fabric flip-flops, so the routed figures differ from run to run. No PLL
phase enters, because every time runs from the ``sys_clk`` edge at the
launching or sampling register. The routed figures (R, with the pad buffer
of the database) are listed below, the output times from the clock edge to
the ball and the input time from the ball to the first synchronizer stage.

==================  ========  ==================  ==================  ==================
Port                Figure    A seed 4            B seed 2            B seed 3
==================  ========  ==================  ==================  ==================
Camera 0            SCL out   5.792 to 6.202 ns   4.911 to 5.321 ns   5.696 to 6.106 ns
Camera 0            SDA out   7.008 to 7.418 ns   4.666 to 5.076 ns   5.284 to 5.694 ns
Camera 0            SDA in    3.521 to 3.645 ns   2.375 to 2.499 ns   3.187 to 3.311 ns
Camera 1            SCL out   4.884 to 5.294 ns   5.701 to 6.111 ns   5.928 to 6.338 ns
Camera 1            SDA out   5.185 to 5.595 ns   6.037 to 6.447 ns   6.119 to 6.529 ns
Camera 1            SDA in    2.479 to 2.603 ns   3.777 to 3.901 ns   3.176 to 3.300 ns
Video transmitter   SCL out   5.450 to 6.188 ns   6.439 to 7.177 ns   5.950 to 6.688 ns
Video transmitter   SDA out   5.486 to 6.224 ns   6.546 to 7.284 ns   6.575 to 7.313 ns
Video transmitter   SDA in    3.134 to 3.233 ns   3.478 to 3.577 ns   2.152 to 2.251 ns
==================  ========  ==================  ==================  ==================

The spread of each output, 0.410 ns on the LVCMOS18 camera balls and
0.738 ns on the LVCMOS33 transmitter balls, is the same in every run. It
comes from the corner figures of the cells and the pad buffer, because
nextpnr gives each routed arc one delay.

The smallest margin of the three ports in each run is listed below, with the
port that gives it. The three ports of one run differ by at most 1.508 ns
in the data, START and STOP margins and by at most 2.934 ns in the read
margins.
Only the read margins rest on an assumed figure, the clock skew bound (A).

==========================  ======================  ======================  ======================
Check                       A seed 4                B seed 2                B seed 3
==========================  ======================  ======================  ======================
SCL period                  60.000 ns, all          60.000 ns, all          60.000 ns, all
SCL low                     31.262 ns, video        31.262 ns, video        31.262 ns, video
SCL high                    27.262 ns, video        27.262 ns, video        27.262 ns, video
Data setup                  846.374 ns, camera 0    847.155 ns, video       846.637 ns, video
Data hold                   83.298 ns, video        83.345 ns, camera 0     83.178 ns, camera 0
START hold                  378.374 ns, camera 0    379.155 ns, video       378.637 ns, video
Repeated START setup        1307.298 ns, video      1307.345 ns, camera 0   1307.178 ns, camera 0
STOP setup                  155.298 ns, video       155.345 ns, camera 0    155.178 ns, camera 0
Bus free                    1087.262 ns, video      1087.262 ns, video      1087.262 ns, video
Read data setup (A)         757.691 ns, camera 0    756.784 ns, video       757.900 ns, camera 1
Read data hold (A)          598.632 ns, camera 1    598.555 ns, camera 0    599.371 ns, video
==========================  ======================  ======================  ======================

Every I2C margin is positive in every run, with the fall and rise times of
the specification. The routed paths, the pad buffers and the skew bound
take at most 11.216 ns from a margin of section 3, in the read data setup.
The routed runs of 2e6f401 carried an earlier master, whose bit cell failed
the bus free time by 104.738 ns.

5 Limits
========

The slow-slew balls take the database's single pad buffer figure of their
I/O type. The masters support neither clock stretching nor arbitration. The
bus clear has no time limit, as section 1 describes. No target part or
board is chosen.
