.. ---------------------------------------------------------------------------
.. clocks_resets.rst   clock and reset plan of the detector
.. ---------------------------------------------------------------------------

=====================
Clock and Reset Plan
=====================

1 Clocks
========

The detector runs on eight clocks. Four come from one system PLL, which is
fed by the 25 MHz board oscillator, and four come from pins: the two camera
pixel clocks, the RGMII receive clock and the 74.25 MHz video oscillator.
No two clocks are treated as related. Every signal between two clocks passes
a synchronizer, a handshake or a gray-pointer FIFO, as the clock-domain
crossing document lists them. The figures of this section are taken from
``rtl/mtd_clocks.v``, the I/O cells of the shell, ``constraints/mtd.lpf`` and
``constraints/clocks.csv``.

1.1 Sources
-----------

The clock sources are listed below with their balls. The balls and their
functions are those of the pin plan (section 2), checked against the Trellis
I/O database of the LFE5U-85F.

===========  ====  ====  =============  ============  ==========================================
Source       Ball  Bank  Ball function  Frequency     Feeds
===========  ====  ====  =============  ============  ==========================================
clk_25m      C25   2     URC_GPLL0T_IN  25 MHz        the CLKI input of the system PLL only
cam0_pclk    N6    7     PCLKT7_0       74.25 MHz     cam0_clk
cam1_pclk    H3    6     PCLKT6_1       74.25 MHz     cam1_clk
eth_rxc      A12   0     PCLKT0_0       125 MHz       eth_rx_clk
clk_vid      E13   1     PCLKT1_1       74.25 MHz     vid_clk
===========  ====  ====  =============  ============  ==========================================

The two camera clocks are unrelated to each other and to both oscillators,
and the RGMII receive clock is the PHY's recovered clock. The oscillator
clock drives no register. The board reset is released in the system clock
instead (section 2.2), because a register on the oscillator clock would make
it a ninth global net (section 1.4).

1.2 System PLL
--------------

The system PLL is one EHXPLLL in ``mtd_clocks``. Its settings are listed
below. The VCO runs at 25 MHz x CLKFB_DIV x CLKOP_DIV / CLKI_DIV =
25 x 5 x 5 / 1 = 625 MHz, with the feedback taken from CLKOP, and the VCO
period is 1.600 ns. The lag is counted behind CLKOP.

=======  =============  =======  ======  ======  ===========  ==========  =========
Output   Clock          Divider  CPHASE  FPHASE  Frequency    Lag (ns)    Period
=======  =============  =======  ======  ======  ===========  ==========  =========
CLKOP    sys_clk        5        2       0       125.000 MHz  0           8.000 ns
CLKOS    sdram_fwd_clk  5        4       1       125.000 MHz  3.400       8.000 ns
CLKOS2   pix_clk        7        2       0       89.286 MHz   not used    11.200 ns
CLKOS3   fit_clk        9        2       0       69.444 MHz   not used    14.400 ns
=======  =============  =======  ======  ======  ===========  ==========  =========

The phase of an output is set by CPHASE in whole VCO periods and FPHASE in
eighths of one, against the base setting of CLKOP (CPHASE 2, FPHASE 0). Only
CLKOS has a phase that the design uses. It lags CLKOP by 2 x 1.6 ns +
1.6 ns / 8 = 3.400 ns, which is the middle of the range of 3.040 to 3.907 ns
in which every SDRAM command and read capture margin is positive (SDRAM
interface timing document). CLKOS2 and CLKOS3 keep the base setting. Their
frequencies are not multiples of the system clock, and every path between
them and the system clock is synchronized, so no phase between them is used.
The PLL has its reset, standby, dynamic phase and output enables tied off,
and its lock output takes part in the board reset (section 2.1).

The simulation model of the PLL (``tb/models/ecp5_sim.v``) derives each lag
from the same CPHASE and FPHASE values. The top-level testbench overrides
the CLKOS lag with 6.4 ns through ``SIM_CLKOS_LAG_PS``, because its
zero-delay SDRAM model has no board delays, so the simulated SDRAM clock
phase is not that of the device.

Four more phases are set in the I/O cells, as listed below.

==============  ===================================================================
Pin             Phase
==============  ===================================================================
sdram_clk       CLKOS through an ODDRX1F with D0 = 1 and D1 = 0, so the pin follows
                CLKOS. The read data is captured in the I/O registers on sys_clk,
                and the DQ input delay (``DQ_INPUT_DELAY``) is 0, so no DELAYG is
                built.
eth_txc         sys_clk through an ODDRX1F with D0 = 1 and D1 = 0, edge-aligned
                with TXD and TX_CTL, so the PHY must add its transmit clock delay.
eth_rxd,        every receive input passes a DELAYG in SCLK_CENTERED mode before
eth_rx_ctl      its IDDRX1F on eth_rx_clk. The PHY delays RXC to the middle of the
                data eye.
vid_pclk        vid_clk through an ODDRX1F with D0 = 0 and D1 = 1, that is vid_clk
                inverted, so the transmitter samples each pixel in its middle.
==============  ===================================================================

1.3 Clock Domains
-----------------

Each clock drives one domain. The domains, their frequency targets and the
logic in each are listed below. The frequency targets of the five pin clocks
are the FREQUENCY statements of ``constraints/mtd.lpf``. nextpnr derives the
targets of the four PLL outputs from the 25 MHz statement and the divider
settings. The targets are those of the specification (section 3.1) and of
``constraints/clocks.csv``, which the constraint check holds together.

=============  =========  ========  =============  =====================================================
Domain         Target     Period    Constraint     Logic
=============  =========  ========  =============  =====================================================
cam0_clk       74.25 MHz  13.47 ns  LPF FREQUENCY  camera 0 input registers, line and frame check,
                                                   camera FIFO write side, status counters
cam1_clk       74.25 MHz  13.47 ns  LPF FREQUENCY  camera 1, the same units
pix_clk        89.29 MHz  11.20 ns  derived        capture stream stages, frame writers, SDRAM port
                                                   user sides, matchers, pair buffer write sides,
                                                   motion record receive sides, segmenters, list
                                                   port write sides, configuration receive side
fit_clk        69.44 MHz  14.40 ns  derived        pair buffer read sides, fitters, motion history
sys_clk        125 MHz    8.00 ns   derived        board reset release, register file, SDRAM
                                                   controller, arbiter and port system sides, Ethernet
                                                   parser, executor and transmitter, status builder,
                                                   camera health, I2C and MDIO masters, time base
sdram_fwd_clk  125 MHz    8.00 ns   derived        the ODDRX1F of sdram_clk only
eth_rx_clk     125 MHz    8.00 ns   LPF FREQUENCY  RGMII input cells, frame delimiting and CRC,
                                                   receive FIFO write side
vid_clk        74.25 MHz  13.47 ns  LPF FREQUENCY  video timing, frame read user side, list
                                                   records, overlay, output registers
=============  =========  ========  =============  =====================================================

The pixel clock is 89.286 / 74.25 = 1.2025 times the camera clock, so the
core takes one pixel a clock and the camera FIFO of 16 words only absorbs
phase and drift. The fitter clock is set by the hypothesis budget and the
latency limit (specification, section 12.3).

1.4 Global Buffers
------------------

Each of the eight clocks runs on its own global buffer (DCCA) and global
line. nextpnr-ecp5 promotes each clock net to the global network in its
packer. In nextpnr-ecp5 0.11 only global lines 0 to 7 reach fabric inputs,
which are every input other than a flip-flop or I/O register clock, such as
a block RAM clock, a set/reset, an enable or the PLL input. A global net that reaches such an input is given the lowest free line
of these eight, and when none is left it is skipped without an error and
written with no routing (verification document, section 3.3). A net that
reaches clock pins alone also takes the lowest free line. With more than
eight global nets, a net with fabric loads can therefore end without a clock
network, which happened to ``pix_clk`` and three reset nets in every routed
run of commit 2e6f401, which had twelve global nets.

The design is therefore kept at eight global nets, one for each clock, with
the following rules.

* The 25 MHz oscillator clocks no register. The board reset and the system
  reset stretch run in sys_clk, so the oscillator net reaches the PLL input
  alone.
* No reset net is meant for a global buffer. Each domain synchronizer drives
  only the reset stages beside its units (section 2.4), so no reset net has
  the fanout of a whole domain.
* sdram_fwd_clk drives a single ODDRX1F, and nextpnr promotes it as well, so
  it takes one of the eight lines.

The nextpnr log of variant A seed 1 at commit ea20445, of which
``tests/cases/constraints/pnr_clocks.log`` keeps the lines, promotes exactly
these eight nets and routes them on global lines 0 to 7. The place-and-route
report check (``check_constraints.py --pnr-log``) fails a run in which a
promoted global net is not routed on a global line, in which two nets share a
line, or in which more than eight global nets may reach fabric inputs. Which
nets nextpnr promotes is its own decision, made from the netlist, and is not
fixed by the RTL, so every full-size run must pass this check.

2 Resets
========

2.1 Sources
-----------

The reset sources are listed below.

=======================  ==============  ================================================================
Source                   Clock           Effect
=======================  ==============  ================================================================
reset_n pin (AA22)       none            board reset, asserted while low
PLL lock                 none            board reset, asserted while the PLL is not locked
configuration            none            every synchronizer and reset stage powers up set, so every
                                         domain starts in reset even without a reset edge
``domain_reset`` bits    sys_clk         bits 0 to 5 hold cam0, cam1, pix, fit, eth_rx and vid in reset
0 to 5                                   from the write that sets them until the next write of the
                                         register or for 1,023 system clocks (8.184 us), whichever
                                         comes first
``domain_reset`` bit 8   sys_clk         one system reset, stretched as described below
=======================  ==============  ================================================================

A write of bit 8 sets the request register ``sys_reset_request`` of the
register file, which holds it until the system reset clears the register
file. While the request is high, the stretch counter of ``mtd_clocks`` is
loaded with 80, and it counts down once the request has dropped, so the raw
system reset lasts about 81 system clocks. The reset_sys scenario of the
top-level testbench measured 648 ns from its rise to its fall. The
stretch registers take only the board reset, which clears them
asynchronously, and the PLL keeps sys_clk running through a system reset.

2.2 Raw Domain Resets
---------------------

The board reset (reset_n low or PLL not locked) asserts the synchronizer
``clocks.sync_board`` asynchronously, and the synchronizer releases it two
system clocks after both causes have ended. Every raw domain reset is then
formed in ``mtd_clocks`` from registers of the system clock, as listed
below, so every path into a domain synchronizer starts at a sys_clk
register and is bounded by the crossing check.

==============  ====================================================
Raw reset       High when
==============  ====================================================
raw_sys         board reset, or the system reset stretch runs
raw_cam0        board reset, or ``domain_reset`` bit 0
raw_cam1        board reset, or ``domain_reset`` bit 1
raw_pix         board reset, or ``domain_reset`` bit 2
raw_fit         board reset, or ``domain_reset`` bit 3
raw_eth         board reset, or ``domain_reset`` bit 4
raw_vid         board reset, or ``domain_reset`` bit 5
==============  ====================================================

The shell combines them before synchronization as listed below. The pixel
side restarts with the system domain, because a system reset initializes
the SDRAM that holds every stored frame. Every other combination follows
from the rule that each side of a crossing is reset by the raw resets of
both of its domains.

================  =====================================  ===================================
Combination       Formula                                Used by
================  =====================================  ===================================
raw_core          raw_pix or raw_sys                     pixel domain and the system sides
                                                         of its crossings
raw_pixfit        raw_core or raw_fit                    both sides of the fit crossings
raw_vid_all       raw_vid or raw_sys                     video domain and the system sides
                                                         of its crossings
raw_eth_all       raw_eth or raw_sys                     receive domain
raw_cam_all(c)    raw_cam(c) or raw_core                 camera c domain
raw_i2c(c)        raw_cam(c) or raw_sys                  I2C master of camera port c
================  =====================================  ===================================

2.3 Domain Synchronizers
------------------------

Each domain reset is released by an ``mtd_reset_sync``, which asserts
asynchronously and releases after two clocks of its domain. The
synchronizers are listed below with the number of reset stages each drives,
for one channel core. Variant B has two channel cores, so the pixel and fit
counts of the core rows apply twice. The crossing numbers are those of the
clock-domain crossing document, section 2.1.

=========================  ==========  ===========  ========================================  ======
Synchronizer               Clock       Input        Stages                                    Row
=========================  ==========  ===========  ========================================  ======
clocks.sync_board          sys_clk     board reset  none, it forms the raw resets             X50
sync_sys                   sys_clk     raw_sys      21 shell stages through 5 branches        X1
sync_core_pix              pix_clk     raw_core     29 shell stages through 7 branches,       X2
                                                    9 per channel core through its branch
sync_core_sys              sys_clk     raw_core     10 shell stages through 3 branches        X3
sync_pixfit_p              pix_clk     raw_pixfit   2 per channel core through its branch     X4
sync_pixfit_f              fit_clk     raw_pixfit   3 per channel core through its branch     X5
sync_vid                   vid_clk     raw_vid_all  5 shell stages                            X6
sync_vid_sys               sys_clk     raw_vid_all  3 shell stages through 2 branches         X7
sync_eth                   eth_rx_clk  raw_eth_all  1 shell stage                             X8
camera[c].sync_cam         cam<c>_clk  raw_cam_all  1 stage                                   X9
i2c[c].camera_port         sys_clk     raw_i2c(c)   none, it resets the I2C master of         X51
.sync_i2c                                           camera port c directly
=========================  ==========  ===========  ========================================  ======

2.4 Reset Stages
----------------

A reset stage (``mtd_reset_stage``) is one register beside the unit that it
resets, in the unit's clock. It asserts asynchronously with the register
that feeds it and releases one clock after it. Every unit has its own stage
in each of its clocks.

The system and pixel synchronizers, the system sides of the pixel and video
crossings and both sides of the fit crossings have stages all over the
device. Each of them therefore drives a reset branch (``mtd_reset_branch``),
one register of the same clock, in each placement region of the shell and
in each channel core, and every stage of the domain takes its reset from the
branch of its region. The floorplan puts each shell branch in its region by
its name, ``shell.reset_branch_<region>_``. The cameras have no region, so their
branches have none either (Floorplan, section 5.1). Every stage of one synchronizer
lies at the same depth, so the units of a domain leave reset in the same
clock, the fourth after the raw reset ends where the domain has branches and
the third where it has none. Each hop from a synchronizer to a branch and
from a branch to a stage is a path of one clock, which the crossing check
bounds by one period. The stage and branch modules keep their hierarchy, so
synthesis does not merge the stages or branches of one domain into one
register.

The units whose logic spans two clocks build their crossing resets from the
stages of both sides, each through an ``mtd_reset_sync`` of its own clock,
as listed below. These add two clocks to the release of the crossing.

======================  ==================================  ========================================
Unit                    Synchronizers                       Inputs
======================  ==================================  ========================================
mtd_cam_capture         reset_cam_pix_cam, _pix_pix         camera stage or pixel stage, for the
                                                            camera FIFO and the capture state
                        reset_cam_sys_cam, _sys_sys         camera stage or system stage, for the
                                                            geometry and abort handshakes, the
                                                            counters and their mirrors
mtd_list_port           pix_side_reset_sync,                pixel stage or system stage, sampled by
                        sys_side_reset_sync                 ``pix_reset_seen`` and ``side_reset_seen``,
                                                            which clear the payload logic and both
                                                            sides of the FIFO synchronously
mtd_eth_rx              rx_reset_sync, parse_reset_sync     receive stage or system stage, sampled by
                                                            ``rx_reset_seen`` and ``parse_clear``,
                                                            which clear the frame delimiting, both
                                                            sides of the receive FIFO and the parser
                                                            synchronously
                        drop_reset_sync                     system stage alone, for the receive-side
                                                            drop count
mtd_sdram_write_port    user_side_reset_sync                pixel stage, or the system side's hold
                                                            flag until its drain and clear are
                                                            done, or its clear flag
                        user_clear_sync                     the system side's clear flag
======================  ==================================  ========================================

The capture's pixel side watches its FIFO reset through a two-stage
synchronizer without reset (``fifo_reset_sync``). Its output clears the
read side of the camera FIFO synchronously and closes a frame that a camera
reset cut off.

2.5 Order of Release
--------------------

After the board reset every raw reset ends in the same system clock. The
release then proceeds as listed below, counted in clocks of the domain
named. A synchronizer may take one clock more when its input changes near
a clock edge.

=====  ======================================================================================
Step   Release
=====  ======================================================================================
1      the raw resets fall in one system clock
2      each domain synchronizer releases two clocks of its domain later
3      the reset branches release one clock later, where the domain has them, and the
       reset stages one clock after their feeding register, so the units of a domain
       leave reset in one clock
4      the crossing synchronizers inside the capture, list ports and receiver release two
       clocks of their side after the later of their two stages, and the sides that take
       them through a sampling register one clock later
5      each SDRAM write port's system side settles for four clocks, clears both FIFOs for
       eight clocks and opens at the thirteenth, and its pixel side leaves reset three
       pixel clocks after that
6      the register file sends each channel's configuration block and each capture's
       geometry again, because their crossings were reset
7      the SDRAM controller waits 25,000 system clocks (200 us) before its first
       initialization after configuration, and 32 clocks after every later board or
       system reset, then precharges, refreshes twice and sets the mode register before
       the first burst
8      each camera capture starts its first frame at the first VSYNC after its geometry
       has arrived, and video out starts its timing at h = 0 of line 0
=====  ======================================================================================

No order between domains is enforced beyond this. A crossing takes no
transfer until both of its sides are out of reset, because each side is
reset from both raw resets, and the full and empty flags of its FIFOs are
registers that the reset sets and that are recomputed one clock after it.
A domain whose clock is stopped stays in reset until its clock runs, and
every crossing to it stays held on its side.

2.6 Registers without Reset
---------------------------

A register that only carries data has no reset where every read of it is
qualified by a flag that keeps its reset, or where it loads in every clock,
reset included, and its first read comes after that load. This keeps the
reset stages of the system-clock units small. The registers of the camera
health, status datagram and event units that follow this rule are listed
below, with the synchronizers and input registers that run without reset
because the side that reads them clears synchronously.

==================  ================================  ======================================================
Unit                Registers                         Why no reset is needed
==================  ================================  ======================================================
mtd_health          change pair flags,                loaded in every clock, reset included, and every change
                    ``last_toggle``,                  flag made from them is gated by ``primed``, which is
                    ``last_overrun``                  clear in the first clock after the reset
mtd_health          ``clock_timer``, ``line_timer``,  cleared by their restarts, which ``primed`` holds from
                    ``frame_timer``                   the reset to the first clock after it, and compared
                                                      only outside a restart
mtd_health          ``abort_frame``                   read only with ``abort_valid``
mtd_status_builder  ``period_seen``                   loaded in every clock, reset included, and the first
                                                      expiry after the reset follows from the remaining time
                                                      of one alone
mtd_status_builder  ``remaining_less``                loaded in every clock, reset included, and read only at
                                                      a microsecond tick, which comes three clocks after the
                                                      reset at the earliest
mtd_status_builder  ``decided_reason``,               loaded with a datagram decision and read only after
                    ``decided_lost``, ``reason``,     ``decided``
                    ``snapshot_time``,
                    ``snapshot_lost``
mtd_events          pair change flags                 loaded in every clock from the counts, which the same
                                                      host branch holds at zero during the reset
mtd_cam_capture     stages of each mirror's gray      loaded in every clock. The mirrors and the FIFO read
                    synchronizer,                     side read them only after their synchronous clear,
                    ``fifo_reset_sync``,              which lasts until the stages hold the cleared value.
                    ``in_frame_sync``                 ``in_frame_sync`` follows the camera side's cleared
                                                      level two clocks later
mtd_list_port       ``sync_read_count``               read only outside ``pix_reset_seen``, which lasts until
                                                      it holds the cleared count
mtd_list_port       ``complete``, ``dropped``, their  never cleared. They run on from their power-up values
                    gray registers and their          through every reset, so that a payload in transit to
                    synchronizers, the event          the system side at a reset is counted there. The
                    registers before them,            system side's ``ended`` and ``popped_count`` follow the
                    ``ended``, ``popped_count`` and   whole count through each flush
                    the drop step registers
mtd_list_port       ``pix_flush``, ``reset_trail``,   loaded in every clock from ``pix_reset_seen``, and read
                    ``sync_flush``, ``flush_seen``    only as the flush flag of the system side
mtd_shell           gray synchronizers of the         read only outside ``count_clear`` and
                    unfitted frame counts and the     ``underflow_clear``, which last until they hold the
                    underflow count                   cleared counts
mtd_async_fifo      pointer synchronizer of a side    read only after the side's synchronous clear, which
                    cleared with ``WRITE_CLEAR`` or   ends more than two clocks after the other side's
                    ``READ_CLEAR``                    pointer is cleared
mtd_eth_rx          ``rx_byte``, ``rx_er``            loaded in every clock and read only by the frame
                                                      delimiting, which leaves its clear in the idle or
                                                      discard state
==================  ================================  ======================================================

The change flags of ``mtd_events`` load during the reset as well, so an
event in the first clock after the reset marks a count that changed in the
last clock of the reset. The drop and bad-request counts are reset by stages
of the same branch, which release in the same clock (section 2.4), so they
hold zero then and no such event occurs.

3 Reset of One Domain
=====================

3.1 Domains Reset Together
--------------------------

A reset of one domain through ``domain_reset`` leaves every clock running.
Because of the combinations of section 2.2, it resets the logic listed
below, and no other.

=======  ====================================================================================
Reset    Logic held in reset
=======  ====================================================================================
cam0     camera 0 capture (camera side, its FIFO and the system side of its handshakes and
         mirrors) and the I2C master of camera 0
cam1     the same units of camera 1
pix      every pixel-domain unit, both channel cores including their fitters and motion
         units, both camera captures except the I2C masters, and the system sides of the
         pixel crossings (configuration, first-use record, write and segment ports, list
         ports, newest good frame, frames without a bank)
fit      the pair buffers on both sides, the fitters and the motion units on both sides
sys      every unit of the design, because raw_sys enters every combination, and the PHY
         through eth_reset_n for the duration of the reset
eth_rx   the receive FIFO on both sides and the frame parser
vid      video out, its SDRAM read port, the channel selection and list records on both
         sides, and the underflow count on both sides
=======  ====================================================================================

A pixel reset therefore also resets the camera captures and the fit domain,
and a system reset is a reset of the whole design except the PLL and the
stretch counter.

3.2 Effects
-----------

What a reset of each domain alone does is listed below, as the RTL gives it
and as sections 3.2, 7.2, 8.4, 10.2, 11.1 and 11.4 of the specification
state it. Every stored value not named is kept.

.. list-table::
   :header-rows: 1
   :widths: 8 31 31 30

   * - Reset
     - Lost
     - Seen by the other domains
     - How traffic resumes
   * - cam0, cam1
     - The frame in capture, the camera FIFO contents, a pending geometry and
       abort, the camera-side counts, and an I2C transaction of that port,
       also one that ended in the two system clocks before the reset reached
       the register file, which ends with ``i2c_status`` bit 2.
     - The pixel side closes the open frame with an eof word without the good
       mark, so the core takes it as a bad frame. The mirrored good, bad,
       frame and ignored-line counts keep their values, and the line and
       heartbeat mirrors restart from zero. The I2C lines are released within
       one system clock. The other camera, the cores and the system domain
       run on.
     - The register file sends the geometry again. The capture starts at the
       first VSYNC after the geometry has arrived, and a sync that is already
       high when the reset ends is not taken as an edge. The channel resumes
       as after a camera loss (specification, section 9.3). After the reset
       the I2C master clears the bus before it starts a new command.
   * - pix
     - Every stored frame, the frame tags and the newest good frame, the
       templates and pairs, the motion history, the segmentation in
       progress, every payload in the list ports, the configuration block on
       the pixel side, the frames-without-bank count and the write and
       segment bursts of the ports that were not granted.
     - A write burst granted before the reset is still written whole. The
       system side then clears the write port FIFOs and adds the discarded
       bursts to ``bursts_discarded``. Read data of bursts in flight is
       dropped by the arbiter. Whole payloads not yet handed to the
       transmitter are counted as dropped. A payload is whole when its last
       word was stored before the reset asserted. A payload that the reset
       cuts before its last word is stored, and before a full FIFO drops it,
       is lost without a count, like the core's list in progress. A payload
       that the transmitter is loading ends its load, so no datagram is sent
       for it. Video out forgets its list and shows no picture until a good
       frame exists.
     - The configuration block and the camera geometry are sent again. Each
       channel restarts as after a camera loss, from the first whole frame
       after the captures restart. The first good frame refills the
       templates, the second gives a fit and the third can be segmented.
   * - fit
     - The pairs of the frame in flight, the bank being fitted, the motion
       history and a motion record crossing to the pixel clock.
     - The matcher runs on. The pair buffer takes pairs only of frames whose
       start it has seen since the reset. A frame that the matcher began
       before the reset is discarded whole at its end and counted in
       ``frames_unfitted``, also when the next frame starts within the 50
       pixel clocks of the matcher's drain. The segmenter finishes the record
       it holds. The system side of the frames-without-bank count follows the
       pixel side back to its new value.
     - The chain restarts with the first frame whose start the pair buffer
       saw. The templates are kept, so that frame has pairs and its fit can
       be valid, and segmentation resumes as k_e grows back.
   * - sys
     - Every register value, including the host MAC address, which returns
       to broadcast, and the configuration generations. The SDRAM contents,
       every stored frame, every datagram and register access in flight,
       every counter of the register map and the status sequence. The reply
       to the request that wrote bit 8 is not sent.
     - Every domain is reset with it. The PHY reset pin is driven low while
       the management master's stage is in reset. The camera sensor pins
       return to the reset value of ``cam_control``.
     - The register file is ready when its stage releases. The SDRAM
       controller runs its short initialization (32 clocks and the command
       sequence), the configuration and geometry are sent again, and each
       channel restarts as after a pixel reset.
   * - eth_rx
     - The received frame in flight and the frames in the receive FIFO whose
       verdict the parser had not reached.
     - Each dropped frame adds one to ``rx_overruns``, counted on the receive
       side when its end entry was not written and on the system side when it
       was. A request whose verdict was taken is still performed and
       answered, because the executor and the counters take the system reset
       alone. Transmission is not affected.
     - A frame that starts in the first receive clock after the reset is
       received whole. A frame that started during the reset is discarded
       whole, also when its RX_DV continues after the reset.
   * - vid
     - The video timing position, the held list, the list records in flight,
       the chosen frame, the line FIFO contents and ``video_underflows``.
     - The arbiter drops the read data of bursts in flight for the video
       port. The transmitter and the list ports are not affected, and a list
       that is being recorded for video out is not recorded.
     - The timing restarts at h = 0 of line 0. The active lines before the
       first video start of frame are black, and the next list is taken from
       its first word.
