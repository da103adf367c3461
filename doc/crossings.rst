.. ---------------------------------------------------------------------------
.. crossings.rst   clock-domain crossings and their routed-delay bounds
.. ---------------------------------------------------------------------------

==========================================
nuoro-mtd Clock-Domain Crossings
==========================================

1 Design
========

Every signal that passes from one clock of the detector to another passes
through one of the crossing primitives ``mtd_reset_sync``, ``mtd_sync``,
``mtd_pulse_cross``, ``mtd_handshake`` and ``mtd_async_fifo``. The counter
mirrors of the camera capture (``mtd_cam_mirror``) are gray-coded counters
read through ``mtd_sync`` and follow the same rules. No other path between
two clocks is allowed, except through the memories of section 3. The inputs
that the design samples from a pin in a clock of its own, the I2C data lines
and MDIO, pass through ``mtd_sync`` as well.

nextpnr ignores ``set_false_path``, and the flow runs with
``--ignore-rel-clk``, so the router neither times nor bounds a path between
two clocks. Every crossing is therefore bounded only by the crossing check
of section 4, which reads the routed design.

1.1 Structures
--------------

The structures are listed below with the registers that form their first
synchronizer stage. The first stage must be fed straight from a register of
the source clock, with no logic between them.

=========================  ==================  ==============================================  ==========================================
Structure                  Primitive           First stage                                     Carries
=========================  ==================  ==============================================  ==========================================
domain reset synchronizer  mtd_reset_sync      ``stages[0]`` and ``stages[1]``, at their       the release of a domain reset into its
                                               asynchronous reset                              reset tree
reset synchronizer         mtd_reset_sync      the same                                        the release of a crossing reset, made from
                                                                                               reset stages or unit registers, or of the
                                                                                               board reset
unit reset synchronizer    mtd_reset_sync      the same                                        the release of a domain reset straight
                                                                                               into one unit
two-stage synchronizer     mtd_sync            ``stage1``                                      a level held for at least two destination
                                                                                               clocks
gray-code synchronizer     mtd_sync            ``stage1``, every bit                           a gray-coded counter that steps by one
toggle synchronizer        mtd_pulse_cross     ``sync_toggle.stage1``                          events spaced by more than three source
                                                                                               and three destination clocks
gray-pointer FIFO          mtd_async_fifo      ``sync_write_pointer.stage1`` and               words in order, through RAM
                                               ``sync_read_pointer.stage1``
held-data handshake        mtd_handshake       ``sync_request.stage1`` and                     a block held from request to acknowledge
                                               ``sync_acknowledge.stage1``
input synchronizer         mtd_sync            ``stage1``, fed straight from an input buffer   a pin level with no launching clock
=========================  ==================  ==============================================  ==========================================

The held data of a handshake is not synchronized. It is loaded in the clock
edge that toggles the request and stays stable until the acknowledge
returns. The destination side registers the new request in a load flag
before it takes the data, so the enable of the wide data register is a
register beside it. The destination register takes the data three
destination clocks after the toggle has been sampled, and the acknowledge
changes in the same clock.

A domain reset synchronizer (X1 to X9) drives no logic of its own. The unit
takes its reset from a reset stage (``mtd_reset_stage``), one beside each
unit in each of the unit's domains. A stage is one register of the same
clock as its synchronizer. It asserts with the register that feeds its reset
asynchronously and releases one clock after it.

The synchronizers whose stages lie all over the device (X1 to X5 and X7)
drive reset branches (``mtd_reset_branch``) alone, one register of the same
clock in each placement region that holds stages of the domain, and the
stages of that region take their reset from the branch. The other domain
synchronizers (X6, X8 and X9) have one to five stages each and drive them
directly. The branches and the stages are not crossings, because each is
reset from a register of its own clock. The crossing resets of the units
(section 2.1) take the stages of their two sides, which lie beside them, so
their reset inputs do not cross the device.

The raw resets are the system clock registers from which every domain reset
is formed, that is the released board reset, the system reset stretch and
the ``domain_reset`` bits (clock and reset plan, section 2.2). The depth of a
stage is the number of registers from a raw reset to the stage, which are
the two of its synchronizer, its branch where it has one and the stage
itself. Every stage of one clock that is reached from one raw reset lies at
the same depth, so the units of a domain, and the units of every domain that
the raw reset resets with it, leave reset in the same clock. The depths are
listed below. Each is two more than the depth below the synchronizer that
the specification gives (section 3.2).

=================================  ==============  =====
Clock                              Synchronizers   Depth
=================================  ==============  =====
sys_clk, pix_clk, fit_clk          X1 to X5, X7    4
vid_clk, eth_rx_clk, cam<c>_clk    X6, X8, X9      3
=================================  ==============  =====

The I2C masters of the two camera ports are the one exception. Each is reset
straight from a unit reset synchronizer (X51) of its camera's raw reset and
the raw system reset, at depth 2, so it leaves reset two system clocks before
the system stages. No command reaches a master before the register file has
left reset (design review, row B7).

1.2 Delay Rules
---------------

The check measures the quantities below from the routed design. Every
arrival is counted from the launching clock edge at the source register and
includes its clock-to-out delay and the routing, as nextpnr reports it.

========  ==================================================================
Symbol    Quantity
========  ==================================================================
a         latest arrival at a first-stage register input, counted from the
          output of the input buffer for an input synchronizer
s         latest minus earliest arrival over the bits of one gray-coded bus
d         latest arrival of held data at the destination data register
r         earliest arrival of the request toggle at its first stage
T_src     period of the source clock
T_dst     period of the destination clock
========  ==================================================================

The bounds of each structure are listed below. A FIFO carries two gray-coded
pointers, the write pointer from the write clock to the read clock and the
read pointer back, and each is bounded as a gray-code synchronizer. The
reset tree of a domain reset synchronizer is bounded with it, hop by hop. The
latest arrival at the reset of any of its branches and the latest arrival at
the reset of any of its stages, each counted from the register that feeds
that reset, are bounded by one period of its clock.

=========================  =========================================================================
Structure                  Bounds
=========================  =========================================================================
domain reset synchronizer  a < T_dst at the asynchronous reset of both stages, over every path
                           from a register, and a < T_dst at the reset of each of its reset
                           branches and of each of its reset stages
reset synchronizer         a < T_dst at the asynchronous reset of both stages, over every path
                           from a register
unit reset synchronizer    a < T_dst at the asynchronous reset of both stages, over every path
                           from a register
two-stage synchronizer     a < T_dst
toggle synchronizer        a < T_dst
gray-code synchronizer     a < T_dst and s < T_src
gray-pointer FIFO          write pointer a < T_read and s < T_write, read pointer a < T_write and
                           s < T_read
held-data handshake        request a < T_dst, acknowledge a < T_src, d < 2 T_dst + r
input synchronizer         a < T_dst
=========================  =========================================================================

The arrival bound limits the latency of each crossing to three destination
clocks, which its users count on. The board reset has no source register, so
its own synchronizer (X50) has no clocked arrival to bound. An input pin has
no launching clock either. The arrival at an input synchronizer is
therefore counted from the output of the ball's input buffer, and the pad
buffer delay of the ball is not part of it. The bound of one sampling clock
keeps the first stage beside its ball, so a change at the pin reaches the
user of the synchronizer within three clocks plus the pad buffer delay,
which is how the I/O timing check and the specification count it (section
10.1).

The skew bound is needed because a gray-coded value changes one bit per
source clock. When its bits arrive more than one source period apart, the
first stage can take bits of two different steps, which together give a count
that was never sent, and the read side of a FIFO can then read a word before
it has been written. A bound by the destination period alone does not catch
this when the destination clock is the slower one (design review, finding
R16).

The data bound follows from the handshake timing. The data and the request
toggle are launched by the same source clock edge. The first stage can take
the toggle as soon as it arrives, r after that edge, and the destination
register takes the data three destination clocks later. The bound allows
two, which the load flag leaves as a margin of one destination period.

1.3 Clock Periods
-----------------

The periods below follow from the clock table of the specification
(section 3.1). The check takes them from the flow's clock table, which the
constraint check holds to the specification. The 25 MHz oscillator clock
feeds only the PLL and clocks no register, so no crossing starts or ends in
it.

==============  ============  ===========
Clock           Frequency     Period (ns)
==============  ============  ===========
cam0_clk        74.25 MHz     13.47
cam1_clk        74.25 MHz     13.47
eth_rx_clk      125 MHz       8.00
vid_clk         74.25 MHz     13.47
sys_clk         125 MHz       8.00
pix_clk         89.286 MHz    11.20
fit_clk         69.444 MHz    14.40
==============  ============  ===========

1.4 Reset Assertion
-------------------

Every domain reset asserts asynchronously and releases synchronously. The
release is timed by nextpnr and bounded by the crossing check. The assertion
is not timed. It passes through the asynchronous resets of the synchronizer,
the branch and the stage with no clock edge between them, and nextpnr times
only paths that start at a clock pin. A register that a reset clears
therefore changes at an unbounded time in the clock period in which the
reset asserts.

The origins of a reset are the registers and pins from which it is formed.
They are found by following the reset input back through logic, through the
reset synchronizers, branches and stages, and through the asynchronous reset
of any other register on the way. A register that drives a reset from
ordinary logic is an origin of its own, for example the FIFO clear flag
``clear_sys`` of an SDRAM write port. The origins of the system reset are the
reset_n pin, the PLL lock and the system reset stretch, and each domain adds
its ``domain_reset`` register bit. A register is cleared by a reset when its
own asynchronous reset has every origin of that reset. A unit on a crossing
reset can therefore take data from a register on the system reset of its
clock. A register without an asynchronous reset, including one whose only
reset is synchronous, is cleared by no reset.

A source is a register with an asynchronous reset. A destination is any
register, clocked I/O register or memory write port, judged in its own
clock. A register is judged on its data, clock enable and synchronous reset
inputs. A memory write port is judged on the write pins of a distributed
RAM, the pins of a block RAM port or the inputs of a clocked multiplier. A
reset assertion path is a destination fed through logic alone from a source
of the same clock whose reset has an origin that the destination's own
asynchronous reset lacks. Several destinations could otherwise take
different decodes of the changing value in one clock. Every path must be
mended or listed in section 2.8, unless it is allowed as a sampling register
or by containment.

Logic that keeps running through a reset takes that reset's assertion
through a sampling register. This is the one register that takes a reset
synchronizer, branch or stage straight at its data input. It is allowed when
it is the only register that does so for that reset stage and the table
below names it. Two such registers of one reset stage can take the
assertion in different clocks, so both fail, named or not. A register that
the reset clears, or one that is contained as described below, is not
counted as a second one. A register that samples a register which the reset
clears is not a sampling register, because a word of several bits can tear.

A destination without an asynchronous reset, or a memory write port, is
contained when its value reaches only registers whose asynchronous reset has
every origin of the source's reset. The value is followed forward within the
destination's clock through logic, through registers without an asynchronous
reset and through memories. It must reach no pin and no asynchronous reset
input of a register. A contained destination is allowed. Its content is undefined after the reset like any content
without reset, and no logic that runs on through the reset reads it. The
walk stops at a register or memory port of another clock. A value that
leaves the clock through a crossing is left to the crossing rules, because a
crossing reset (section 2.1) resets both sides.

The reset synchronizers, branches and stages and the first stages of the
structures of section 1.1 are not judged by this rule. They are left to the
rules of section 4.2.

A unit whose outputs feed logic that runs on through the unit's reset
samples that reset in its sampling register and clears the registers that
face that logic synchronously. Their outputs then change only at clock
edges. A word of such a unit that samples a register which the reset clears
is cleared again before the logic that runs on reads it, and a word that
runs on is kept through the reset or registered beside its flag. The units
that do so are listed below. A sampling register is named as in the unit's
RTL file, and several names in one cell are separated by commas.

========================  ========================  ======================================================
Unit                      Sampling register         Registers cleared synchronously, and what runs on
========================  ========================  ======================================================
``mtd_sdram_read_port``   ``sys_port_reset``        ``sys_request_valid`` and the read side of the request
                                                    FIFO, for the arbiter
``mtd_sdram_write_port``  ``reset_seen``,           the drain and clear phases, for the FIFO clear, the
                          ``user_reset_seen``,      discarded count and the arbiter. The readies and the
                          ``user_clear_seen``       pending count of the pixel side, for the slices and
                                                    the frame writer, and the write sides of both FIFOs.
                                                    The read sides of the FIFOs take ``clear_sys`` as a
                                                    synchronous clear
``mtd_list_port``         ``side_reset_seen``,      the queue, pointers, pop request and read count of the
                          ``pix_reset_seen``        system side and the read side of the FIFO, for the
                                                    transmitter, the detection gate, video out and the
                                                    sent and dropped counts. The payload logic of the
                                                    pixel side and the write side of the FIFO, for the
                                                    whole and dropped payload counts, which run on
                                                    through the reset. The count synchronizers have no
                                                    reset
``mtd_cam_capture``       ``stream_reset``,         the pixel stream, for the frame writer. The read side
                          ``status_reset``          of the camera FIFO clears from the first stage of
                                                    ``fifo_reset_sync``, which has no reset. The counter
                                                    mirrors clear from ``status_reset``, for the health
                                                    unit
``mtd_eth_rx``            ``parse_clear``,          the frame delimiting and the write side of the
                          ``rx_reset_seen``         receive FIFO, for the cut and end counts of the
                                                    receive side, and the parser and the read side of the
                                                    FIFO, for the executor, the reply buffer and the
                                                    counters
``mtd_video_select``      ``reset_seen``            the destination side of the newest good frame
                                                    crossing and the newest good frames, for the channel
                                                    selection
``mtd_seg_front``         ``motion_arrived``        the motion record of the fit domain, which its
                                                    crossing keeps through a fit reset
``mtd_pair_buffer``       ``count_clear``           the count of unfitted frames, for its gray register.
                                                    The drop flag passes a second register that
                                                    ``count_clear`` masks
``mtd_shell``             ``record_seen``,          the destination side of the first-use crossing and
                          ``count_clear``,          the held record, for the status builder and the
                          ``underflow_clear``       register file, and the system sides of the unfitted
                                                    frame counts and the underflow count, for the
                                                    register file. Their gray synchronizers have no reset
``mtd_regbus``            ``i2c_port_reset_read``   none. The I2C results are registered twice and taken
                                                    only while this register, which samples the I2C port
                                                    resets, is clear
========================  ========================  ======================================================

The line FIFO of video out is cleared at each frame end by a synchronous
clear instead of its reset pin, for the same reason.

2 Crossing List
===============

Each row gives the source and destination clock, the structure, the instance
path in the routed netlist, what the crossing carries and its bounds in ns.
A FIFO row names the write clock as the source. A handshake row names the
clock of the requesting side as the source, and its acknowledge runs back.

In a path, ``<c>`` stands for 0 and 1 in the shell, which holds both
cameras, both list ports and both memory ports in either variant. Under
``channel[<c>]`` it stands for each channel of the variant, which is 0 in
variant A and 0 and 1 in variant B. A row with ``<c>`` in a camera path uses
cam0_clk for c = 0 and cam1_clk for c = 1. ``<i>`` stands for 0 to 2.

2.1 Resets
----------

Every domain reset is released through a domain reset synchronizer (X1 to
X9). The board reset, which is the reset_n pin and the PLL lock, is first
released in the system clock (X50), so each raw domain reset starts at a
sys_clk register and every arrival at a domain synchronizer is clocked. The
``domain_reset`` register bits and the stretched system reset request,
which are sys_clk registers too, reach the synchronizers through the same
raw domain resets. X1, X3 and X7 are therefore reset from their own clock,
which their rows list. Each of X1 to X5 and X7 feeds only the reset branches
of its domain, and each of X6, X8 and X9 only the reset stages of its domain
(section 1.1). Branches and stages are not listed as crossings. The crossing resets of the camera capture,
the Ethernet receiver and the list ports (X10 to X17) are each built from the
reset stages of their two sides. The I2C master of each camera port is reset from that camera's raw
reset and the raw system reset through a unit reset synchronizer in the
system clock, with no reset stage (X51). The drop count of
the receiver keeps the system reset alone on the receive side (X52), so it
follows RX_DV through a reset of the receive domain, and so does the count
of frame ends that the receive FIFO takes (X62). Each SDRAM write port
holds its pixel side from a reset until its system side has drained the
granted bursts and cleared the FIFOs (X59), and clears the pixel side of its
FIFOs from the system side (X60).

.. list-table::
   :header-rows: 1
   :widths: 5 15 9 14 30 17 10

   * - No.
     - From
     - To
     - Structure
     - Instance
     - Carries
     - Bound (ns)
   * - X1
     - sys_clk
     - sys_clk
     - domain reset synchronizer
     - ``shell.sync_sys``
     - system reset
     - a < 8.00
   * - X2
     - sys_clk
     - pix_clk
     - domain reset synchronizer
     - ``shell.sync_core_pix``
     - pixel reset
     - a < 11.20
   * - X3
     - sys_clk
     - sys_clk
     - domain reset synchronizer
     - ``shell.sync_core_sys``
     - system side of the pixel crossings
     - a < 8.00
   * - X4
     - sys_clk
     - pix_clk
     - domain reset synchronizer
     - ``shell.sync_pixfit_p``
     - pixel side of the fit crossings
     - a < 11.20
   * - X5
     - sys_clk
     - fit_clk
     - domain reset synchronizer
     - ``shell.sync_pixfit_f``
     - fit reset
     - a < 14.40
   * - X6
     - sys_clk
     - vid_clk
     - domain reset synchronizer
     - ``shell.sync_vid``
     - video reset
     - a < 13.47
   * - X7
     - sys_clk
     - sys_clk
     - domain reset synchronizer
     - ``shell.sync_vid_sys``
     - system side of the video crossings
     - a < 8.00
   * - X8
     - sys_clk
     - eth_rx_clk
     - domain reset synchronizer
     - ``shell.sync_eth``
     - receive reset
     - a < 8.00
   * - X9
     - sys_clk
     - cam<c>_clk
     - domain reset synchronizer
     - ``shell.camera[<c>].sync_cam``
     - camera reset
     - a < 13.47
   * - X50
     - board reset
     - sys_clk
     - reset synchronizer
     - ``shell.clocks.sync_board``
     - board reset
     - a < 8.00
   * - X10
     - pix_clk
     - cam<c>_clk
     - reset synchronizer
     - ``shell.camera[<c>].capture.reset_cam_pix_cam``
     - camera side of the camera FIFO
     - a < 13.47
   * - X11
     - cam<c>_clk
     - pix_clk
     - reset synchronizer
     - ``shell.camera[<c>].capture.reset_cam_pix_pix``
     - pixel side of the camera FIFO
     - a < 11.20
   * - X12
     - sys_clk
     - cam<c>_clk
     - reset synchronizer
     - ``shell.camera[<c>].capture.reset_cam_sys_cam``
     - camera side of the status and control crossings
     - a < 13.47
   * - X13
     - cam<c>_clk
     - sys_clk
     - reset synchronizer
     - ``shell.camera[<c>].capture.reset_cam_sys_sys``
     - system side of the status and control crossings
     - a < 8.00
   * - X14
     - sys_clk
     - eth_rx_clk
     - reset synchronizer
     - ``shell.receive.rx_reset_sync``
     - receive side of the receive FIFO
     - a < 8.00
   * - X15
     - eth_rx_clk
     - sys_clk
     - reset synchronizer
     - ``shell.receive.parse_reset_sync``
     - system side of the receive FIFO
     - a < 8.00
   * - X16
     - sys_clk
     - pix_clk
     - reset synchronizer
     - ``shell.list[<c>].port.pix_side_reset_sync``
     - pixel side of the list port
     - a < 11.20
   * - X17
     - pix_clk
     - sys_clk
     - reset synchronizer
     - ``shell.list[<c>].port.sys_side_reset_sync``
     - system side of the list port
     - a < 8.00
   * - X51
     - sys_clk
     - sys_clk
     - unit reset synchronizer
     - ``shell.i2c[<c>].camera_port.sync_i2c``
     - reset of the camera port's I2C master
     - a < 8.00
   * - X52
     - sys_clk
     - eth_rx_clk
     - reset synchronizer
     - ``shell.receive.drop_reset_sync``
     - receive side of the drop count
     - a < 8.00
   * - X59
     - sys_clk
     - pix_clk
     - reset synchronizer
     - ``shell.write_port[<c>].port.user_side_reset_sync``
     - pixel side of the write port, held until its FIFOs are cleared
     - a < 11.20
   * - X60
     - sys_clk
     - pix_clk
     - reset synchronizer
     - ``shell.write_port[<c>].port.user_clear_sync``
     - pixel side of the write port FIFOs, cleared with the system side
     - a < 11.20

2.2 Camera Capture
------------------

Each camera capture crosses to the pixel clock through its camera FIFO and
to the system clock through gray-coded counter mirrors. Geometry and aborts
come from the system clock as held blocks. The capture takes a new geometry
at its next VSYNC and an abort at once.

.. list-table::
   :header-rows: 1
   :widths: 5 10 10 14 34 17 10

   * - No.
     - From
     - To
     - Structure
     - Instance
     - Carries
     - Bound (ns)
   * - X18
     - cam<c>_clk
     - pix_clk
     - gray-pointer FIFO
     - ``shell.camera[<c>].capture.camera_fifo``
     - stream words, 12 bits, 16 deep
     - write a < 11.20, s < 13.47; read a < 13.47, s < 11.20
   * - X19
     - pix_clk
     - pix_clk
     - two-stage synchronizer
     - ``shell.camera[<c>].capture.fifo_reset_sync``
     - pixel side of the FIFO reset, which asserts with the camera reset
     - a < 11.20
   * - X20
     - sys_clk
     - cam<c>_clk
     - held-data handshake
     - ``shell.camera[<c>].capture.geometry_cross``
     - camera width and height, 22 bits
     - request a < 13.47; acknowledge a < 8.00; data d < 26.94 + r
   * - X21
     - sys_clk
     - cam<c>_clk
     - held-data handshake
     - ``shell.camera[<c>].capture.abort_cross``
     - abort with camera frame number, 16 bits
     - request a < 13.47; acknowledge a < 8.00; data d < 26.94 + r
   * - X22
     - cam<c>_clk
     - sys_clk
     - gray-code synchronizer
     - ``shell.camera[<c>].capture.frame_mirror.sync_gray``
     - frame count, 16 bits
     - a < 8.00, s < 13.47
   * - X23
     - cam<c>_clk
     - sys_clk
     - gray-code synchronizer
     - ``shell.camera[<c>].capture.lines_mirror.sync_gray``
     - line count, 16 bits
     - a < 8.00, s < 13.47
   * - X24
     - cam<c>_clk
     - sys_clk
     - gray-code synchronizer
     - ``shell.camera[<c>].capture.heartbeat_mirror.sync_gray``
     - camera clock count, 16 bits
     - a < 8.00, s < 13.47
   * - X25
     - cam<c>_clk
     - sys_clk
     - gray-code synchronizer
     - ``shell.camera[<c>].capture.good_mirror.sync_gray``
     - good frame count, 16 bits
     - a < 8.00, s < 13.47
   * - X26
     - cam<c>_clk
     - sys_clk
     - gray-code synchronizer
     - ``shell.camera[<c>].capture.bad_mirror.sync_gray``
     - bad frame count, 16 bits
     - a < 8.00, s < 13.47
   * - X27
     - cam<c>_clk
     - sys_clk
     - gray-code synchronizer
     - ``shell.camera[<c>].capture.fault_mirror[<i>].toggle_mirror.sync_gray``
     - short line, long line and short frame toggles, 1 bit each
     - a < 8.00, s < 13.47
   * - X28
     - cam<c>_clk
     - sys_clk
     - two-stage synchronizer
     - ``shell.camera[<c>].capture.in_frame_sync``
     - in-frame level
     - a < 8.00
   * - X57
     - cam<c>_clk
     - sys_clk
     - gray-code synchronizer
     - ``shell.camera[<c>].capture.overrun_mirror.sync_gray``
     - camera FIFO overflow toggle, 1 bit
     - a < 8.00, s < 13.47
   * - X58
     - cam<c>_clk
     - sys_clk
     - gray-code synchronizer
     - ``shell.camera[<c>].capture.lines_ignored_mirror.sync_gray``
     - ignored line count, 16 bits
     - a < 8.00, s < 13.47

2.3 Time and Registers
----------------------

The crossings of the register file and of the time base are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 10 10 14 34 17 10

   * - No.
     - From
     - To
     - Structure
     - Instance
     - Carries
     - Bound (ns)
   * - X29
     - sys_clk
     - pix_clk
     - gray-code synchronizer
     - ``shell.sync_time``
     - microsecond time, 32 bits
     - a < 11.20, s < 8.00
   * - X49
     - sys_clk
     - vid_clk
     - two-stage synchronizer
     - ``shell.sync_video_enable``
     - video out enable, control bit 2
     - a < 13.47
   * - X31
     - sys_clk
     - pix_clk
     - held-data handshake
     - ``shell.registers.crossing[<c>].handshake``
     - channel configuration, 160 bits
     - request a < 11.20; acknowledge a < 8.00; data d < 22.40 + r
   * - X32
     - pix_clk
     - sys_clk
     - held-data handshake
     - ``shell.first_use[<c>].crossing``
     - configuration generation and tag of its first frame, 24 bits
     - request a < 8.00; acknowledge a < 11.20; data d < 16.00 + r

2.4 Memory Ports
----------------

Each SDRAM port crosses between its user clock and sys_clk through a request
FIFO of 16 words and a data FIFO of 512 words. Both FIFOs of a write port are
cleared synchronously from the register ``clear_sys`` of its system side,
directly there and through X60 and the register ``user_clear_seen`` on the
pixel side. The request FIFO of a read port is cleared on its system side
from ``sys_port_reset``.

.. list-table::
   :header-rows: 1
   :widths: 5 10 10 14 34 17 10

   * - No.
     - From
     - To
     - Structure
     - Instance
     - Carries
     - Bound (ns)
   * - X33
     - pix_clk
     - sys_clk
     - gray-pointer FIFO
     - ``shell.write_port[<c>].port.data_fifo``
     - camera write data, 32 bits
     - write a < 8.00, s < 11.20; read a < 11.20, s < 8.00
   * - X34
     - pix_clk
     - sys_clk
     - gray-pointer FIFO
     - ``shell.write_port[<c>].port.request_fifo``
     - write burst addresses, 19 bits
     - write a < 8.00, s < 11.20; read a < 11.20, s < 8.00
   * - X35
     - pix_clk
     - sys_clk
     - gray-pointer FIFO
     - ``shell.segment_port[<c>].port.request_fifo``
     - segmenter read burst addresses, 19 bits
     - write a < 8.00, s < 11.20; read a < 11.20, s < 8.00
   * - X36
     - sys_clk
     - pix_clk
     - gray-pointer FIFO
     - ``shell.segment_port[<c>].port.data_fifo``
     - segmenter read data, 32 bits
     - write a < 11.20, s < 8.00; read a < 8.00, s < 11.20
   * - X37
     - vid_clk
     - sys_clk
     - gray-pointer FIFO
     - ``shell.video_port.request_fifo``
     - video read burst addresses, 19 bits
     - write a < 8.00, s < 13.47; read a < 13.47, s < 8.00
   * - X38
     - sys_clk
     - vid_clk
     - gray-pointer FIFO
     - ``shell.video_port.data_fifo``
     - video read data, 32 bits
     - write a < 13.47, s < 8.00; read a < 8.00, s < 13.47

2.5 Detection Lists, Ethernet and Video
---------------------------------------

The list ports, the receive path and the video selection cross as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 10 10 14 34 17 10

   * - No.
     - From
     - To
     - Structure
     - Instance
     - Carries
     - Bound (ns)
   * - X39
     - pix_clk
     - sys_clk
     - gray-pointer FIFO
     - ``shell.list[<c>].port.fifo``
     - detection payload words with last mark, 33 bits, 1,024 deep
     - write a < 8.00, s < 11.20; read a < 11.20, s < 8.00
   * - X40
     - sys_clk
     - pix_clk
     - gray-code synchronizer
     - ``shell.list[<c>].port.sync_read_count``
     - payloads read, 4 bits
     - a < 11.20, s < 8.00
   * - X41
     - pix_clk
     - sys_clk
     - gray-code synchronizer
     - ``shell.list[<c>].port.sync_complete_count``
     - payloads complete, 4 bits
     - a < 8.00, s < 11.20
   * - X42
     - pix_clk
     - sys_clk
     - gray-code synchronizer
     - ``shell.list[<c>].port.sync_dropped_count``
     - payloads dropped, 4 bits
     - a < 8.00, s < 11.20
   * - X64
     - pix_clk
     - sys_clk
     - two-stage synchronizer
     - ``shell.list[<c>].port.sync_flush``
     - flush flag of the pixel side, which is high from the crossing reset
       until three clocks after the pixel side leaves it
     - a < 8.00
   * - X43
     - eth_rx_clk
     - sys_clk
     - gray-pointer FIFO
     - ``shell.receive.fifo``
     - received bytes with first, last, good and lost marks, 12 bits, 16 deep
     - write a < 8.00, s < 8.00; read a < 8.00, s < 8.00
   * - X44
     - pix_clk
     - sys_clk
     - held-data handshake
     - ``shell.good_crossing.crossing``
     - newest good frames of both channels and their tags, 34 bits
     - request a < 8.00; acknowledge a < 11.20; data d < 16.00 + r
   * - X45
     - sys_clk
     - vid_clk
     - held-data handshake
     - ``shell.select.crossing``
     - shown channel, loss flags and newest good frames of both channels,
       37 bits
     - request a < 13.47; acknowledge a < 8.00; data d < 26.94 + r
   * - X53
     - eth_rx_clk
     - sys_clk
     - toggle synchronizer
     - ``shell.receive.drop_cross``
     - received frame cut by a reset, spaced by the interframe gap
     - a < 8.00
   * - X62
     - eth_rx_clk
     - sys_clk
     - gray-code synchronizer
     - ``shell.receive.sync_frame_ends``
     - frame end entries taken by the receive FIFO, 4 bits
     - a < 8.00, s < 8.00
   * - X54
     - pix_clk
     - sys_clk
     - gray-code synchronizer
     - ``shell.unfitted[<c>].sync_gray``
     - frames without a free pair bank, 16 bits
     - a < 8.00, s < 11.20
   * - X61
     - sys_clk
     - vid_clk
     - gray-pointer FIFO
     - ``shell.select.list_fifo``
     - detection list records for video out, 25 bits, 128 deep
     - write a < 13.47, s < 8.00; read a < 8.00, s < 13.47
   * - X63
     - vid_clk
     - sys_clk
     - gray-code synchronizer
     - ``shell.sync_underflows``
     - video frames cut by a line FIFO underflow, 16 bits
     - a < 8.00, s < 13.47

The flush flag of a list port (X64) and its whole payload count (X41) are
ordered by time alone. The count takes its last step of a reset at least
three pixel clocks (33.60 ns) before the flag falls and its first step after
the reset at least three pixel clocks after it. Both arrive within one
system clock (8.00 ns), and a first stage that samples a changing bit holds
one value or the other one clock later. The output of X64 therefore falls
in a system clock after the last step of the reset has left X41, and the
first step after the reset leaves X41 in a later system clock.

2.6 Channel Core
----------------

Each channel core crosses between pix_clk and fit_clk in both directions.
The pair memory itself is a dual-clock block RAM, written in pix_clk and read
in fit_clk. Its banks are handed over and released through the crossings
below, so a bank is never written and read at once.

.. list-table::
   :header-rows: 1
   :widths: 5 10 10 14 34 17 10

   * - No.
     - From
     - To
     - Structure
     - Instance
     - Carries
     - Bound (ns)
   * - X46
     - pix_clk
     - fit_clk
     - held-data handshake
     - ``channel[<c>].core.core.pairs.handover``
     - filled pair bank and its descriptor, 221 bits
     - request a < 14.40; acknowledge a < 11.20; data d < 28.80 + r
   * - X47
     - fit_clk
     - pix_clk
     - toggle synchronizer
     - ``channel[<c>].core.core.pairs.release_cross``
     - bank release, spaced by 15 fit clocks
     - a < 11.20
   * - X48
     - fit_clk
     - pix_clk
     - held-data handshake
     - ``channel[<c>].core.core.motion_history.record_cross``
     - motion record, 618 bits
     - request a < 11.20; acknowledge a < 14.40; data d < 22.40 + r

2.7 Sensor and PHY Control
--------------------------

The I2C and MDIO masters run in sys_clk, so their commands and results do
not cross. Their data inputs come from pins and pass through the input
synchronizers below, each bounded by one period of sys_clk from its input
buffer. Port ``<i>`` is camera 0, camera 1 and the video transmitter.

.. list-table::
   :header-rows: 1
   :widths: 5 10 10 14 34 17 10

   * - No.
     - From
     - To
     - Structure
     - Instance
     - Carries
     - Bound (ns)
   * - X55
     - pin
     - sys_clk
     - input synchronizer
     - ``shell.i2c[<i>].master.sda_sync``
     - SDA of an I2C bus
     - a < 8.00
   * - X56
     - pin
     - sys_clk
     - input synchronizer
     - ``shell.management.mdio_sync``
     - MDIO
     - a < 8.00

2.8 Reset Assertion Paths
-------------------------

The paths that are allowed to break the rule of section 1.4 are listed below.
A row names the source and the destination register by their paths in the
routed netlist, the clock and the variants that hold the path, and gives the
reason. In a path, ``*`` stands for any text and ``<c>`` stands for the
values of section 2. A row covers every path whose source and destination
it matches, and a row that matches no path fails the check. A register that
drives a pin straight is also matched by the pin's name, because nextpnr
packs it into the pin's I/O cell under that name. Rows R7 and R10 to R12
cover registers at the pins, whose value leaves the device and is judged by
what the part at the other end takes from it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 9 8 18

   * - No.
     - Source
     - Destination
     - Clock
     - Variants
     - Reason
   * - R1
     - ``channel[<c>].core.core.*``
     - ``channel[<c>].core.core.pairs.dropped``
     - pix_clk
     - A, B
     - The drop flag samples the frame end and the handover decision, which the matcher and pair resets clear. It reaches the count of unfitted frames only through a second register that ``count_clear`` masks, so a flag taken in the clock of the assertion is never counted.
   * - R2
     - ``channel[<c>].core.core.motion_history.record_cross.dst_load``
     - ``channel[<c>].core.core.motion_history.record_cross.dst_data``
     - pix_clk
     - A, B
     - A load that a fit reset cuts can leave the held record torn. The record is taken only with ``dst_valid``, which the same reset clears in that clock, and the next valid follows a whole load.
   * - R3
     - ``channel[<c>].core.core.motion_history.record_cross.dst_valid``
     - ``channel[<c>].core.core.segmenter.front.motion_arrived``
     - pix_clk
     - A, B
     - ``motion_arrived`` is the one register of the segmenter front that takes the record's valid flag, which a fit reset clears while the front runs on. The crossing keeps the record through that reset, so the front takes a whole record or none.
   * - R4
     - ``shell.*registers*``
     - ``shell.registers.hold``
     - sys_clk
     - A, B
     - Each hold bit drives one raw domain reset. A bit that takes the register file reset a clock late, or a write that the reset cuts, gives at most one more clock of that domain reset, which is then a whole reset of the domain.
   * - R5
     - ``shell.*registers*``
     - ``shell.registers.reset_timer``
     - sys_clk
     - A, B
     - The timer only ends the hold bits, and the register file reset clears the bits and the timer in the clock after its assertion at the latest.
   * - R6
     - ``shell.*registers*``
     - ``shell.registers.sys_reset_request``
     - sys_clk
     - A, B
     - The request is one bit that forms the system reset. While the system reset that clears it is asserted, the stretch is already counting, so a request that clears a clock later lengthens the stretch by one clock.
   * - R7
     - ``shell.*registers*``
     - ``cam<c>_*``
     - sys_clk
     - A, B
     - The camera control bits return to their reset value in the first clock in which the register file reset is seen. A write that the reset cuts can reach the pins for at most one clock before that.
   * - R8
     - ``shell.i2c[<c>].master.*``
     - ``shell.registers.i2c_*_sample``
     - sys_clk
     - A, B
     - The register file takes an I2C result two clocks after this register and only while ``i2c_port_reset_read`` is clear, which it is not after a port reset that asserted before this register took the result.
   * - R9
     - ``shell.receive.bus_write_data*``
     - ``shell.bus_request_stage.data_next*``
     - sys_clk
     - A, B
     - The request data reaches the domain reset bits and the system reset request only through a register write, which needs ``capture_valid`` of the register file. The system reset clears ``capture_valid`` in the clock in which it clears the data, so a word torn in that clock is never written.
   * - R10
     - ``shell.*``
     - ``sdram_*``
     - sys_clk
     - A, B
     - The SDRAM pins are registered once more and clear to the deselect state, the idle data and released drivers. A command torn in the clock of the system reset can only be the old command with some of its low bits raised, or a data word or drive that the SDRAM does not take without a write command. The controller then restarts its initialization, whose precharge of all banks comes before any access.
   * - R11
     - ``shell.transmit.*``
     - ``eth_tx*``
     - sys_clk
     - A, B
     - In the clock in which the system reset asserts, TX_EN and TXD can carry a mix of the frame byte and the idle value. A frame that the reset cuts is already sent short and fails its frame check at the host.
   * - R12
     - ``shell.video.*``
     - ``vid_*``
     - vid_clk
     - A, B
     - In the clock in which a video reset asserts, the video pins can carry a mix of the last pixel and the blanking values. The reset ends the picture in any case, and the display locks again at the next VSYNC.

3 Paths Through Memory
======================

The words of a FIFO and the pairs of the pair buffer cross through memory and
not through a synchronizer. They are ordered by the pointers and the
handshakes above and are covered as listed below.

=====================================  ===============  =================================================
Memory                                 RAM              Coverage
=====================================  ===============  =================================================
FIFOs of 128 to 1,024 words            block RAM        Both ports are registered in their own clock, so
                                                        no routed path runs between the clocks.
FIFOs of 16 words                      distributed RAM  The path from the write clock through the RAM to
                                                        the read register is not timed by nextpnr and is
                                                        reported as not checked.
Pair banks                             block RAM        Both ports are registered in their own clock. A
                                                        bank is read only after its handover.
=====================================  ===============  =================================================

A word written into a distributed-RAM FIFO is read no earlier than two read
clocks after the write pointer has reached its first stage, so the RAM path
has two read clocks plus the pointer arrival to settle. Its own delay is not
measured.

4 Crossing Check
================

4.1 Inputs
----------

The check reads the crossing tables of section 2, the clock table of the flow,
the channel count of each variant from the specification (section 1.1) and
three outputs of one build. They are listed below with what each gives.

=========================================  ==================================================================
Output                                     Used for
=========================================  ==================================================================
nextpnr ``--report`` with                  Minimum and maximum arrival at every register input from each
``--detailed-timing-report``               launching clock, with the clock-to-out delay of the source and
                                           the routing, and the launching clock of each net.
nextpnr ``--write`` (routed netlist)       Cell types, connections, clocks and net names. It holds the
                                           routing as a list of wires but no delays.
Synthesized netlist                        Every name of each net. Synthesis merges registers of the same
                                           function, for example a held register with the register that
                                           feeds it or two reset synchronizers with the same input, and the
                                           routed netlist keeps one name for the merged net. A net that
                                           leaves a kept hierarchy level, such as a reset stage, is one net
                                           with the names of both sides.
=========================================  ==================================================================

The reset assertion rule (section 1.4) needs no delays. It can also run on
the synthesized netlist alone, before place and route, and then runs without
the other rules.

Per-net routed delays therefore come only from the detailed timing report.
The report names the launching clock of the first arrival at each register
input. Where several clocks reach one input through logic, it gives one
arrival for each but does not name the others.

4.2 Rules
---------

The check fails on each of the following.

* A table row that cannot be parsed, an unknown structure or clock, or a
  bound whose text does not follow from the clock periods.
* A missing or empty report, a report without detailed net timings, a netlist
  that cannot be read, or a cell type that the check does not know.
* A first-stage register in the netlist that belongs to no row, or a row
  whose first stage is not in the netlist.
* A first stage clocked by another clock than its row says, fed through
  logic, fed from another clock than its row says, or without timing in the
  report.
* A reset synchronizer of any kind reached from a clock that its row does
  not list, or a listed clock that does not reach it. The synchronizer's own
  clock may reach it without being listed, because a crossing reset takes
  the reset stage of its own side.
* Any register input reached from another clock that is not a first stage,
  the held data of a listed handshake or the memory read of a listed FIFO.
  Asynchronous resets count as register inputs here.
* Any bound of section 1.2 that is not met, or a handshake without held data.
* An input synchronizer whose first stage is fed through logic or from a
  register instead of straight from an input buffer, whose first stage has
  no arrival without a launching clock in the report, or a row with ``pin``
  as the source of another structure.
* A reset arrival above the bound that may come from the board reset or from
  a register, because the report does not tell them apart. When a reset
  input is reached from the board reset and one clock only, the named
  arrival identifies both, and the arrival of the board reset is left out.
* A reset branch (the register ``branch_stage``) that is not reset straight
  from the second stage of a listed domain reset synchronizer of its own
  clock, which includes a branch reset from another branch, or whose reset
  arrival is not below one period of that clock.
* A reset stage (the register ``tree_stage``) that is reset neither straight
  from the second stage of a listed domain reset synchronizer of its own
  clock nor from such a branch of its own clock, or whose reset arrival from
  the synchronizer or the branch is not below one period of that clock.
* A domain reset synchronizer that feeds no branch or stage, or that reaches
  any other input than the reset of a branch or of a stage, and a branch
  that reaches any other input than the reset of a stage or that feeds no
  stage. A domain reset synchronizer that resets a unit register itself
  therefore fails whether or not it also feeds a stage.
* A domain reset synchronizer whose stages lie at different depths, some
  straight below it and some below a branch.
* Two stages of one clock that are reached from one raw reset and lie at
  different depths (section 1.1), since they release in different clocks.
  The check takes as raw resets the registers that reach the reset input of
  a domain reset synchronizer through logic, and counts each stage from
  them.
* A unit reset synchronizer that no raw reset reaches, and a reset
  synchronizer that a raw reset reaches and that is listed as neither a
  domain nor a unit reset synchronizer. A unit reset synchronizer releases
  its unit at depth 2 and is the one exception to the depth rule. The check
  prints the depth of the stages of its clock that it is excepted from.
* A reset assertion path of section 1.4 that is allowed there neither as a
  named sampling register nor by containment, and that no row of section 2.8
  matches. A sampling register that the table does not name for the
  unit of its always block fails with a message that says so. Two registers
  that take one reset stage straight at their data inputs both fail as
  paths.
* A sampling unit table that cannot be parsed, a second such table, or a
  cell that does not hold names separated by commas. A crossing list without
  the table names no sampling register.
* A row of section 2.8 that matches no path of the variants it names, or a
  row without a reason.
* A block RAM, multiplier or DDR register with a connected reset, or a
  multiplier registered on part of its inputs, because the reset assertion
  rule does not follow them.

For the reset assertion rule the check prints the counts below, then every
path that it fails on.

================================================  ==================================================
Count                                             Holds
================================================  ==================================================
Registers with an asynchronous reset judged       Every such register outside the reset trees and
                                                  first stages
Of them fed from another reset of their clock     Destinations that take every origin of it
Registers without an asynchronous reset and       Every other register, clocked I/O register and
memory write ports judged                         memory write port
Of them contained                                 Destinations fed from a reset register of their
                                                  clock whose value stays within its reset
Registers that alone take a reset stage           Candidates for the sampling register
Of them named as a sampling register              Sampling registers allowed
Reset-tree and first-stage registers              Registers left to the crossing rules
Reset assertion paths, and of them listed         Paths that need a row, and those that have one
================================================  ==================================================

The paths are grouped by source register. A group gives the clock, the
source, the net at its reset and its origins, and each destination with its
origins. A destination without an asynchronous reset has the origins
``none``. The same paths follow once more, grouped by the source's reset and
the destination's RTL file. Synthesis drops the name of some registers and
names their outputs after the cells around them. The check names such a
register by the file and line of its always block and the net at its reset,
and a row of section 2.8 must then match the synthesis name.

4.3 Limits
----------

The following are not checked.

* The distributed-RAM paths of section 3.
* Clock skew. The arrivals are counted from the clock pin of the source
  register and include no delay of the clock network, so the skew between the
  bits of a gray-coded bus is the routing and clock-to-out skew alone.
* The order in which the resets of a source and its destination release.
  The reset assertion rule compares their origins only.
* A pulse that is shorter than two periods of the clock that samples it
  through a two-stage synchronizer. The structure of the source logic is not
  examined.
* A register between a raw reset and one domain reset synchronizer. The
  raw resets are found through logic alone, so such a register becomes the
  raw reset of that synchronizer, and the clock that it adds is not compared
  with the stages of the other synchronizers. The board reset pin is not a
  raw reset either, because its release is not clocked.
* The release of the units behind a crossing reset (section 2.1), which
  follows the later of its two stages by two clocks and is not held to a
  depth.
* Whether the logic that runs on through a reset qualifies a data word by a
  flag. The reset assertion rule does not examine it, so such a data path is
  found and must be mended or listed in section 2.8.
* A value of a contained destination beyond a clock boundary. The
  containment walk stops at a register or memory port of another clock.
* A synchronous clear from a sampling register. It is not proven, and the
  register that it clears is judged as a register without reset.

The containment walk takes every input of a logic cell to reach every
output of it, and it takes a memory's write pins to reach its read data. It
can therefore report a path that the packed logic does not hold, but it
does not miss one. The synthesized netlist holds I/O buffers only where the
RTL places them, so there a top-level output counts as a pin as well.

4.4 Running
-----------

The check runs on the outputs of a place-and-route run made with
``--detailed-timing-report`` added to the flow's options. For variant A with
seed 1 it is run as below, and the second command runs the cases.

::

    python3 tools/check_crossings.py --variant A \
        --report build/A/report_seed1.json --netlist build/A/pnr_seed1.json \
        --synth build/A/synth.json
    python3 tools/check_crossings.py --self-test

The reset assertion rule alone runs on a synthesized netlist as below.

::

    python3 tools/check_crossings.py --variant A --synth build/A/synth.json

The cases are generated from a small two-clock design by the script beside
them, which runs yosys and nextpnr. Each bad case must fail with the failure
that its case file names, and the base case must pass. The base case records
the design files that it was made from, and the self-test fails when one of
them has changed since.
