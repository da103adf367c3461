.. ---------------------------------------------------------------------------
.. interface.rst   ports, datagrams and registers of the detector
.. ---------------------------------------------------------------------------

==========================================
nuoro-mtd Interface
==========================================

1 Overview
==========

The detector is seen from outside through its pins, through the UDP datagrams
on its Ethernet port and through its registers, which the flight computer
reads and writes with register datagrams. The pin assignment, I/O standards
and banks are given in the pin plan. This document gives the behaviour at
those pins, the datagram formats and the register map.

2 Datagrams
===========

2.1 Framing
-----------

Every datagram is an Ethernet II frame carrying IPv4 and UDP. The IPv4 header
has no options, a time to live of 64, the don't-fragment bit set and an
identification that increments with every datagram sent. The UDP checksum is
sent as zero. Detection and status datagrams go from the register port to
the host MAC address, IP address and port set in the registers. A register reply
goes to the MAC address, IP address and port that sent the request. All
multi-byte fields are big-endian. The payload is a sequence of 32-bit words.

The host MAC address is configured, and the detector sends no ARP requests.
The port is a point-to-point link to the flight computer, and the reset value
of ``host_mac_high`` and ``host_mac_low`` is the broadcast address, so
detection and status datagrams reach the host before any register is
written. The host learns the detector's MAC address from any received
datagram or from an ARP request, which the detector answers for
``local_ip``. A host that wants unicast traffic writes its own MAC address.
Configuring the address keeps the transmitter free of a state in which
datagrams wait for an ARP reply.

2.2 Detection Datagram
----------------------

One detection datagram is sent for every good frame of a channel, whether or
not the frame was segmented, except for a frame in flight at a fit reset,
which is discarded whole (specification, sections 3.2 and 8.4), a frame met
by a pixel reset, a frame whose datagram finds the detection FIFO full
(specification, section 10), a frame handed on while control bit 0 is clear
and a frame whose geometry is not W x H (section 3.3). Its payload is listed
below.

========  ========  ==================================================================
Word      Bits      Field
========  ========  ==================================================================
0         31:16     magic, 0x4E4D
0         15:8      type, 0x01
0         7:0       version, 0x01
1         31:24     channel
1         23:16     flags: bit 0 fit valid, bit 1 segmented, bit 2 truncated,
                    bit 3 label table overflow, bit 4 motion outside the
                    warp envelope
1         15:0      frame tag
2         31:0      time of the frame's end in microseconds
3         31:24     effective reference distance k_e
3         23:16     number of boxes in this datagram, 0 to 64
3         15:0      number of boxes found after the size filter,
                    saturating at 65,535
4         31:16     pair count N
4         15:0      inliers of the best hypothesis
5 to 8    31:0      m11, m12, m21, m22 of G_i, sign-extended, LSB 2^-16
9, 10     31:0      t1, t2 of G_i, sign-extended, LSB 1/256 pixel
11        31:24     configuration generation in force for the frame
11        23:0      reserved, zero
12 + 2j   31:16     box j, x0
12 + 2j   15:0      box j, y0
13 + 2j   31:16     box j, x1
13 + 2j   15:0      box j, y1
========  ========  ==================================================================

G_i maps a pixel of this frame to the previous frame in coordinates centred
on the frame (specification section 5.1). When the fit is invalid, words 5 to
10 are zero. A payload is 48 bytes plus 8 bytes a box, so at most 560 bytes.

2.3 Status Datagram
-------------------

A status datagram is sent every ``status_period`` microseconds and at once on
every change of a channel's loss state. Its payload is listed below.

======  ========  ==================================================================
Word    Bits      Field
======  ========  ==================================================================
0       31:16     magic, 0x4E4D
0       15:8      type, 0x02
0       7:0       version, 0x01
1       31:16     status sequence number
1       15:8      number of channels, 2
1       7:0       reason: 0 periodic, 1 loss state change
2       31:0      time in microseconds
3 + 3c  31        channel c lost
3 + 3c  30:24     channel c loss causes 6 to 0, as ``cam_status`` bits 6 to 0
3 + 3c  23:16     configuration generation last taken by the channel
3 + 3c  15:0      frame tag of the first frame that used that generation
4 + 3c  31:16     good frames of channel c, modulo 2^16
4 + 3c  15:0      bad frames of channel c, modulo 2^16
5 + 3c  31:16     detection payloads that channel c handed on, also those
                  discarded because control bit 0 is clear, modulo 2^16
5 + 3c  15:0      detection payloads of channel c dropped for a full FIFO or
                  at a pixel reset, modulo 2^16
9       31:2      reserved, zero
9       c         channel c loss cause 7, as ``cam_status`` bit 8
======  ========  ==================================================================

The payload is 40 bytes. Cause 7 has its own word because the causes field of
word 3 + 3c is full.

2.4 Register Datagrams
----------------------

A register request is sent to ``register_port`` and holds up to 16
operations. The reply has the same layout, with type 0x11, and carries the
sequence number of the request. The layout is listed below.

=========  ========  ===============================================================
Word       Bits      Field
=========  ========  ===============================================================
0          31:16     magic, 0x4E4D
0          15:8      type, 0x10 request, 0x11 reply
0          7:0       version, 0x01
1          31:16     sequence number
1          15:8      zero in a request, ignored, and zero in the reply
1          7:0       number of operations, 1 to 16
2 + 2n     31:24     operation n: 0 read, 1 write
2 + 2n     23:16     reply status: 0 done, 1 time-out, 2 no such register
2 + 2n     15:0      register byte address
3 + 2n     31:0      write data, or read data in the reply; the reply to a write
                     repeats the value sent, also when the register clamped it
=========  ========  ===============================================================

Operations are performed in order. A read returns the value after every
earlier operation of the same request. Every register is held or mirrored in
the system clock, so every access is answered by the register file within
seven system clocks, and status 1 (time-out) is never returned. The code is
kept in the format, and a host must still accept it. A request with a bad
magic, type, version, count or operation code, or with a UDP length too short
for its count, is dropped whole and counted in ``requests_dropped``
(section 3.2).

3 Registers
===========

3.1 Access Rules
----------------

Registers are 32 bits wide at byte addresses that are multiples of four. The
Bits column of the register tables gives the bits that each register holds.
Other bits read as zero and ignore writes, so a register without a stated
range keeps the listed bits of the value written and drops the others. A read
of an unused address, or of an address that is not a multiple of four,
returns zero with status 2, and a write to such an address is ignored with
status 2. A write to a read-only register is ignored and answered with status
0. Event bits are cleared by writing one, and when hardware sets a bit in the
same clock as the host clears it, the bit stays set.

A register with a stated range is clamped into that range from the whole
32-bit value written, taken as an unsigned number, before the value is
stored in its bits, and a read returns the clamped value (0xFFFFFFFF written
to ``cam_width`` reads 2,047). For example, 0x20 written to ``uniqueness`` reads
16, and 0x00010005 written to ``seg_distance`` reads 4, although its low three
bits are 5. ``fit_hypotheses`` reads back the clamped value, not the multiple
of the scoring lanes that the fitter runs. The clamped registers are listed
below with the number of bits in which each is stored and its range.

======================  =====  ===========  =============================================
Register                Width  Range        Value stored for a value v written
======================  =====  ===========  =============================================
``cam_width``           11     64 to 2,047  64 for v below 64, 2,047 for v above 2,047
``cam_height``          11     64 to 2,047  64 for v below 64, 2,047 for v above 2,047
``uniqueness``          5      0 to 16      16 for v above 16
``fit_hypotheses``      16     1,024 to     1,024 for v below 1,024, 4,096 for v above
                               4,096        4,096
``seg_distance``        3      1 to 4       1 for v = 0, 4 for v above 4
``median_window``       3      3, 5, 7      3 for v up to 3, 5 for v of 4 or 5, 7 for
                                            every larger v
``median_votes``        6      1 to 49      1 for v = 0, 49 for v above 49
``dilate_window``       4      3, 5, 7, 9,  3 for v up to 3, 5 for 4 or 5, 7 for 6 or 7,
                               11           9 for 8 or 9, 11 for every larger v
======================  =====  ===========  =============================================

The register file takes one access each system clock. An access passes four
register stages, which capture the request, decode the address, clamp the
written value and write the register. A write takes effect four system
clocks after the register file takes it, and every access is done with its
status and read data five system clocks after it is taken. A read returns
the value left by every access taken before it, including a write taken in
the clock before the read. The stages let the file sit apart from the
Ethernet receiver on the device. One more register stage each way between
the receiver and the register file adds two clocks to an access seen from
the receiver. The receiver starts an operation only when the previous one is
done, so the operations of a request reach the file one at a time and in
request order.

The units that use a register take it from a registered copy of their own.
A written value therefore reaches the Ethernet receiver and transmitter, the
camera health and geometry logic, the detection datagram gate and video out
one system clock after it takes effect in the register file. The detection
datagram gate keeps its decision for the next payload word in a register,
so a write of control bit 0 decides every payload whose first word is
handed on two system clocks or more after the write takes effect.

Core registers are shadowed. A write takes effect in the system clock at
once, increments the channel's configuration generation and is carried to the
channel as one block. The channel takes the newest block at the start of each
frame and uses it for every stage of that frame, so a write never changes a
frame in progress. The status datagram reports the frame tag of the first
frame that used each generation.

3.2 Global Registers
--------------------

The global registers are listed below.

=======  ==================  ======  =========  ============  ============================================
Address  Name                Access  Bits       Reset         Description
=======  ==================  ======  =========  ============  ============================================
0x0000   id                  RO      31:0       0x4E4D5444    identification
0x0004   version             RO      31:0       see below     variant (31:24, 0x41 or 0x42), channels
                                                              (23:16), version (15:0), 0x0001
0x0008   control             RW      2:0        0x00000007    bit 0 detection datagrams on, bit 1 status
                                                              datagrams on, bit 2 video out on, taken
                                                              at the next video start of frame
0x000C   domain_reset        RW      8, 5:0     0x00000000    bits 0 cam0, 1 cam1, 2 pix, 3 fit,
                                                              4 eth_rx and 5 vid hold that domain in
                                                              reset until the next write of the
                                                              register or for 1,023 system clocks,
                                                              whichever ends first. A bit reads one
                                                              while its reset lasts. Writing one to
                                                              bit 8 resets the system domain once. The
                                                              request is held until that reset takes
                                                              place, and bit 8 reads zero.
0x0010   status_period       RW      31:0       33,333        status datagram period in microseconds.
                                                              A value of 0 stops the periodic
                                                              datagrams and leaves those sent at once
                                                              on an event.
0x0014   local_mac_high      RW      15:0       0x0000020A    local MAC address, bits 47:32
0x0018   local_mac_low       RW      31:0       0x4E4D0001    local MAC address, bits 31:0
0x001C   local_ip            RW      31:0       0xC0A80A02    local IPv4 address
0x0020   host_mac_high       RW      15:0       0x0000FFFF    host MAC address, bits 47:32
0x0024   host_mac_low        RW      31:0       0xFFFFFFFF    host MAC address, bits 31:0
0x0028   host_ip             RW      31:0       0xC0A80A01    host IPv4 address
0x002C   ports               RW      31:0       0x13881389    host port (31:16), register port (15:0)
0x0030   time_us             RO      31:0       0             microsecond time
0x0034   scratch             RW      31:0       0             no function
0x0038   events              W1C     2:0        0             bit 0 detection datagram dropped, bit 1
                                                              bad register request, bit 2 register
                                                              time-out, which is never set (section
                                                              2.4)
0x003C   video_channel       RW      0          0             channel shown by video out in variant B,
                                                              taken at the next video start of frame
                                                              (specification section 11.3). Variant A
                                                              shows channel 0 and ignores it.
0x0040   mdio_command        RW      28, 25:0   0             MDIO frame, see section 3.4
0x0044   mdio_status         RO      31, 15:0   0             bit 31 busy, bits 15:0 data of the last
                                                              read
0x0048   vid_i2c_command     RW      31:30,     0             I2C transaction on the video
                                     22:0                     transmitter's bus, as ``i2c_command``
0x004C   vid_i2c_data        RW      7:0        0             as ``i2c_data``
0x0050   vid_i2c_status      RO      2:0        0             as ``i2c_status``
0x0054   requests_dropped    RO      15:0       0             register requests dropped for a bad
                                                              magic, type, version, count or
                                                              operation, or a UDP length too short
                                                              for the count, wraps at 2^16
0x0058   rx_frame_errors     RO      15:0       0             received frames dropped for a bad FCS,
                                                              a receive error or fewer than 64 bytes,
                                                              wraps at 2^16
0x005C   rx_overruns         RO      15:0       0             received frames dropped whole because
                                                              the receive FIFO was full, or because a
                                                              reset of either side of it cut the
                                                              frame or cleared it before its verdict,
                                                              and register requests that arrived
                                                              while the previous request was still
                                                              performed, wraps at 2^16
0x0060   video_underflows    RO      15:0       0             video frames of video out in which a
                                                              word of the picture arrived too late, so
                                                              that the rest of the frame was shown
                                                              black (specification section 11.7),
                                                              wraps at 2^16. A reset of the video or
                                                              system domain clears it.
=======  ==================  ======  =========  ============  ============================================

3.3 Channel Registers
---------------------

The registers of channel c are at 0x0100 + 0x0100 c and are listed below. The
defaults of W, H and ``line_timeout`` follow the variant, and the other
timeouts are the same in every variant. The registers of channel 1 exist
only in variant B. In a build with one channel, channel 1's ``cam_control``,
``i2c_command``, ``i2c_data`` and ``i2c_status`` act on camera 1's pins, as
in variant B, and its other offsets answer with status 0 and carry no
meaning.

Detection needs frames of W x H, the size for which the core is built. A
frame of another geometry within the range of ``cam_width`` and
``cam_height`` is judged by the capture and counted in ``frames_good`` or
``frames_bad`` like any other, but it sends no detection datagram. The
channel goes on with detection once the geometry is W x H again.

=======  =====================  ======  =========  ==========  ============================================
Offset   Name                   Access  Bits       Reset       Description
=======  =====================  ======  =========  ==========  ============================================
0x00     cam_width              RW      10:0       W           pixels a line, clamped to 64 to 2,047,
                                                               detection needs W
0x04     cam_height             RW      10:0       H           lines a frame, clamped to 64 to 2,047,
                                                               detection needs H
0x08     cam_control            RW      2:0        0x1         bit 0 sensor reset_n, bit 1 power-down,
                                                               bit 2 frame sync output
0x0C     cam_status             RO      8:0        0           bit 7 lost, bits 8 and 6:0 causes since
                                                               the last good frame: bit 0 clock
                                                               stopped, 1 line time-out, 2 frame
                                                               time-out, 3 short line, 4 long line,
                                                               5 short frame, 6 aborted, 8 clock too
                                                               fast (cause 7)
0x10     line_timeout           RW      31:0       see below   system clocks without a line start inside
                                                               a frame before a loss
0x14     frame_timeout          RW      31:0       41,667      microseconds without a start of frame
0x18     clock_timeout          RW      31:0       1,000       microseconds without a camera clock edge
0x1C     frames_good            RO      15:0       0           good frames, wraps
0x20     frames_bad             RO      15:0       0           bad frames, wraps
0x24     loss_events            RO      15:0       0           entries into the lost state, wraps
0x28     i2c_command            RW      31:30,     0           I2C transaction on the camera's sensor
                                        22:0                   bus, see section 3.4
0x2C     i2c_data               RW      7:0        0           byte to write, or the byte read
0x30     i2c_status             RO      2:0        0           bit 0 busy, bit 1 no acknowledge, bit 2
                                                               aborted by a reset
0x34     bursts_discarded       RO      15:0       0           SDRAM write bursts of which the write
                                                               port had taken a word, discarded whole
                                                               at a pixel reset, wraps at 2^16
0x38     lines_ignored          RO      15:0       0           lines after the last line of a good frame
                                                               and before the next VSYNC, wraps at 2^16
0x3C     frames_unfitted        RO      15:0       0           frames whose pairs found no free pair
                                                               bank, or that were in flight at a fit
                                                               reset, and were not fitted, saturates at
                                                               65,535. A fit, pixel or system reset
                                                               clears it
0x40     texture_min            RW      15:0       800         template texture minimum
0x44     uniqueness             RW      4:0        13          U of the uniqueness test, clamped to 0
                                                               to 16
0x48     fit_seed               RW      31:0       0x5EED1234  sampler seed
0x4C     fit_hypotheses         RW      15:0       1,024       clamped to 1,024 to 4,096 and run as the
                                                               next multiple of the scoring lanes, 8 in
                                                               A and 3 in B
0x50     fit_area_min           RW      15:0       40          minimum abs(D) in units of 2^16
0x54     fit_inlier_threshold   RW      7:0        16          T in 1/16 pixel
0x58     fit_pairs_min          RW      10:0       16          fewest pairs for a valid fit
0x5C     fit_inliers_min        RW      10:0       12          fewest inliers for a valid fit
0x60     seg_distance           RW      2:0        3           k, clamped to 1 to 4
0x64     seg_threshold          RW      7:0        18          threshold of the change test
0x68     median_window          RW      2:0        3           3, 5 or 7, other values rounded up,
                                                               above 7 to 7
0x6C     median_votes           RW      5:0        5           clamped to 1 to 49
0x70     dilate_window          RW      3:0        11          3, 5, 7, 9 or 11, other values rounded
                                                               up, above 11 to 11
0x74     seg_box_min            RW      10:0       10          smallest box width and height
0x78     config_generation      RO      7:0        0           generation of the newest write, wraps
0x7C     config_first_tag       RO      15:0       0           tag of the first frame that used it
=======  =====================  ======  =========  ==========  ============================================

The reset values that follow the build are listed below. S and T are the
reduced geometries of the top-level testbench, built from the same RTL.

=======  ========  ===========  =========  ==========  ==============
Build    Channels  ``version``  W          H           ``line_timeout``
=======  ========  ===========  =========  ==========  ==============
A        1         0x41010001   1,920      1,080       14,815
B        2         0x42020001   1,280      720         11,111
S        1         0x53010001   320        180         2,424
T        2         0x54020001   256        144         1,993
=======  ========  ===========  =========  ==========  ==============

3.4 Sensor and PHY Control
--------------------------

Each camera port and the video transmitter have an I2C master in the system
clock. A write of ``i2c_command`` starts one transaction on that port's bus.
The fields of ``i2c_command`` are listed below.

========  ===================================================================
Bits      Meaning
========  ===================================================================
31        operation, 0 write, 1 read
30        register address of two bytes, high byte first
22:16     7-bit target address
15:0      register address, bits 7:0 alone when bit 30 is clear
========  ===================================================================

A write sends a start, the target address with the write bit, the register
address and the byte of ``i2c_data``, then a stop. A read sends a start, the
target address with the write bit and the register address, then a repeated
start, the target address with the read bit, reads one byte, answers it with
no acknowledge and sends a stop. The byte read is placed in ``i2c_data``.
When the target does not acknowledge a byte, the master sends a stop at
once, ends the transaction and sets bit 1 of ``i2c_status``, and
``i2c_data`` keeps its value. Busy is set from the write of
``i2c_command`` until two system clocks after the stop cell has ended,
because the register file takes the result of the master through two
registers, and a read of ``i2c_status``
taken in the clock after that write already shows it. A write of
``i2c_command`` or ``i2c_data`` while busy is ignored. Bits 1 and 2 of
``i2c_status`` are cleared when a transaction starts.

The bus runs at 390.6 kHz, 320 system clocks a bit, which is within the
400 kHz of fast mode. A transaction is a sequence of cells, and the events
of each kind of cell are listed below in system clocks, counted from the
start of the cell.

==============  =====================================================
Cell            Events
==============  =====================================================
data            SCL low at 0, SDA set at 48, SCL released at 204, SDA
                sampled at 248, 320 clocks
start           SCL stays released, SDA falls at 160, 320 clocks
stop            SCL low at 0, SDA low at 48, SCL released at 204, SDA
                released at 336, 512 clocks
settle          SCL and SDA stay released, 320 clocks
clear           SCL low at 0, SDA low at 48, SCL released at 204, SDA
                released at 336, SDA sampled at 511, 512 clocks
==============  =====================================================

SCL is low for 1.632 us and high for 0.928 us of each bit. Each phase
therefore holds the fast-mode minimum of 1.3 us or 0.6 us plus the 300 ns
that fast mode allows for a fall or a rise. In the stop cell SDA rises
1.056 us after SCL is released, which is the stop setup time of 0.6 us plus
a rise. The cell then keeps the bus free for 175 more clocks, so the bus is
free for at least 336 clocks (2.688 us) between a stop and the next start,
against the 1.3 us of fast mode plus a rise. The next start cell can follow
a stop or clear cell at once.

A repeated start is one data cell with SDA released followed by a start.
A transaction therefore takes 28 cells and a stop cell for a write with a
register address of one byte, 37 cells and a stop cell with two bytes, and
39 or 48 cells and a stop cell for the reads, which is 75.8 us to 127.0 us.

SCL and SDA are open drain, driven low or released.
The master does not support clock stretching, because the SCL balls are
outputs. A reset of the system domain, or of the camera domain that owns
the port, releases both lines within one system clock and ends the
transaction. A transaction ended by a camera domain reset sets bit 2 of
``i2c_status``. A write of ``i2c_command`` to a camera port while that
camera domain is in reset starts no transaction and sets bit 2 at once,
because no port accepts a transfer while the logic behind it is in reset.
The video transmitter's master is reset by the system reset alone.

A reset can end a transaction while a target drives SDA low, in a zero bit
of a read byte or in an acknowledge, and such a target holds SDA until it
has been clocked on to a bit in which it releases SDA. A reset can also
leave a target inside a byte with SDA released. The master therefore clears
the bus after every reset, as the I2C-bus specification and user manual
describes in section 3.1.16 (bus clear). When the reset ends, the master
sends a settle cell, then clear cells until SDA is sampled high at the end
of one. Each clear cell is an SCL pulse that ends in a stop, so a target
that releases SDA in that pulse sees the stop in the same SCL high phase,
and every target returns to idle. SDA sampled high at 511 shows that the
stop has taken place. A target holding its acknowledge lets go in the first
clear cell, and a transmitting target by the acknowledge of its byte,
within nine clear cells. The bus clear takes 832 clocks (6.656 us) with one
clear cell, which is the case when no target holds SDA, and at most 4,928
clocks (39.424 us) with nine. A command written during the bus clear is
taken and shows busy, and its transaction starts in the clock after the
last clear cell ends.

A target that never releases SDA keeps the master in the bus clear, which
then repeats its clear cells without limit. A command written meanwhile
stays busy and does not start. The clear ends, and the command starts, at
the end of the first clear cell that samples SDA high. Such a target is
released through its own reset line (``cam_control`` bit 0 for a sensor),
and a camera domain reset ends the waiting command with bit 2 of
``i2c_status``.

The MDIO master sends clause 22 frames to the PHY. A write of
``mdio_command`` starts one frame, and its fields are listed below.

========  ===================================================================
Bits      Meaning
========  ===================================================================
28        operation, 0 write, 1 read
25:21     PHY address
20:16     register address
15:0      data of a write
========  ===================================================================

Each frame starts with a preamble of 32 ones. MDC runs at 1.953 MHz, 64
system clocks a period. In each bit MDC rises at tick 32 and falls at tick
63, so it is high for 31 clocks (248 ns) and low for 33 clocks (264 ns).
MDIO changes at tick 1, two system clocks after MDC falls, and the master
samples read data at the rising edge. A PHY that drives MDIO within 300 ns of a rising edge
therefore has 196 ns of setup at the pin, after the two clocks of the
input synchronizer. In a read the master releases MDIO from the first
turnaround bit to the end of the frame, and between frames MDIO is
released. A frame takes 64 MDC periods, 32.8 us. Busy is set from the write
of ``mdio_command`` until the last bit has been sent. Bits 15:0 of
``mdio_status`` take the data at the end of a read frame and keep it
through a write frame. A write of ``mdio_command`` while busy is ignored. A
reset of the system domain releases MDIO and holds MDC low.

4 Concurrent Requests
=====================

Where two requests can meet on one register, datagram slot or resource, the
outcome is fixed as listed in this section, or the order is stated to be
free. Each table gives the case and its outcome. Times are counted at the
register file unless stated otherwise.

4.1 Registers
-------------

The cases in which the host and the hardware, or two accesses, meet on one
register are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - The host clears an event bit in the same clock as hardware sets it
     - The bit stays set, so no event is lost.
   * - Two operations of one request access the same register
     - Operations are performed in request order, one at a time, so a read
       returns the value after every earlier write of that request.
   * - A write and a read of the same register are taken in consecutive
       clocks
     - The read returns the written value. The receiver never issues them
       that close, because it waits for each access to be done.
   * - The host writes ``i2c_data`` of a port in the clock in which the
       port's read byte is stored
     - The host write is ignored, because the port is still busy in that
       clock, and ``i2c_data`` holds the byte read.
   * - The host writes ``domain_reset`` while an earlier write of it still
       holds a domain in reset
     - The new value replaces the held bits at once and restarts the
       1,023-clock hold for all of them. A write of zero ends every held
       reset.
   * - The hold of ``domain_reset`` runs out in the clock in which the host
       writes the register
     - The write wins, and its bits are held for a new 1,023 clocks.
   * - The host writes bit 8 of ``domain_reset`` together with bits 0 to 5
     - Both take effect. The system reset resets every domain and clears
       the register, so the held bits end with it.
   * - The host writes a core register while a frame is in progress
     - The value is used from the next start of frame of that channel.
       The frame in progress and its list use the old value.
   * - A second core register write to a channel arrives while the block
       of the first is crossing
     - A block always carries every core register as it stands in the
       clock in which the block is loaded, one system clock after its send
       is decided, with the generation of the newest write. A write that
       takes effect after the send is decided goes out in the next block
       as well, and a frame takes the newest block that has arrived by its
       start.
   * - The host writes ``cam_width`` or ``cam_height`` within a few camera
       clocks of a VSYNC
     - The new geometry is taken whole at that VSYNC or at the next one, and
       is never taken half old and half new.
   * - The host reads a counter while its domain changes it
     - The value is mirrored into the system clock and registered on arrival,
       so a read returns one count of the mirror, never a value between two
       counts. Which of two neighbouring counts is returned is free.

4.2 Register Requests and ARP
-----------------------------

The receiver performs one register request at a time. The cases of
requests that meet are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A register request arrives while the previous request is still
       performed or its reply still sent
     - The receiver decides at the first byte of each frame. A request whose
       first byte arrives while the executor is busy, or in the clock in
       which a request is started, is dropped whole, gets no reply and is
       counted in ``rx_overruns``, even when the executor is free before
       that frame ends. A host must wait for each reply before it sends the
       next request.
   * - An ARP request for ``local_ip`` arrives while a register request is
       performed
     - Both are answered. The ARP reply does not wait for the executor.
   * - An ARP request arrives while the reply to an earlier ARP request is
       still waiting for the transmitter
     - The new ARP request is dropped without a count and without a reply.
   * - A frame arrives during a reset of the receive domain
     - The frame is dropped whole and counted in ``rx_overruns``, also when
       RX_DV continues after the reset. A request whose verdict the parser
       had taken before the reset is performed and answered (specification,
       section 10.2).
   * - A frame arrives during a system reset
     - The frame is dropped whole. Whether it is counted in ``rx_overruns``
       after the reset is free, because the system reset clears the counters
       and the drop registers of the receive side and releases them in a
       clock of its own.
   * - A register request writes bit 8 of ``domain_reset``
     - The system reset follows within about four system clocks of the
       write, and the reply to that request is lost with the executor. The
       operations after the write in the same request may be lost as well.

A write of ``local_mac_high``, ``local_mac_low``, ``local_ip`` or ``ports``
takes effect as in section 3.1, and the receiver and the transmitter use the
new value from one system clock later. The request that makes the write was
taken on the old values, and its own reply already uses the new ones. The
reply leaves with the MAC address, IPv4 address and register port that the
whole request leaves in the registers as its source, and it goes to the MAC
address, IP address and port from which the request came (section 2.1). A
host that rewrites ``local_ip`` or the register port must therefore take
that reply from the new address and port. A UDP socket that accepts
datagrams only from the address to which it sent does not receive it, and
such a host reads the new values back from the new address instead.

The receiver takes a frame whose destination MAC address is the local MAC
address or the broadcast address. It takes a register request whose
destination IP address is ``local_ip`` and whose destination port is the
register port, and it answers an ARP request whose target IP address is
``local_ip``. Every frame whose first byte reaches the pins after the first
byte of the reply is judged on the new values. From then on a register
request to an old MAC address, IP address or register port is dropped
whole, gets no reply, is counted in no register and sets no event bit. An
ARP request for the old ``local_ip`` is not answered, and one for the new
value is answered with the new MAC address.

Every datagram whose first byte leaves the pins after the reply carries the
new MAC address, IP address and register port as its source. The host port
in bits 31:16 of ``ports`` is the destination port of detection and status
datagrams and follows the same rule. A MAC address whose halves are written
in two requests is in force half written between them, so the second
request must go to that address or to the broadcast address. A system reset
returns every address and port to its reset value. The cases in which a
rewrite of these registers meets other traffic are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A frame arrives after the request that rewrites the local address,
       and before the first byte of that request's reply
     - Each destination field of the frame is compared with the old or the
       new value, whichever the receiver holds when the field passes, so
       whether the frame is taken is free. A register request that is taken
       follows the first case of the table above, and one that is not taken
       is dropped without a count. Whether an ARP request is answered is free
       as well.
   * - A detection, status or ARP reply datagram leaves after the request
       that rewrites the local address, and before that request's reply
     - The transmitter takes the source fields of a datagram when it starts
       the datagram, before the payload is loaded. Each of
       ``local_mac_high``, ``local_mac_low``, ``local_ip`` and ``ports``
       gives the old or the new value, whichever the transmitter holds at
       that time. A request that writes both halves of the MAC address can
       therefore give such a datagram a source MAC address that is neither
       the old nor the new one.

4.3 Sensor and PHY Control
--------------------------

The cases of commands that meet a busy port or a reset are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An I2C or MDIO command, or a write of ``i2c_data``, arrives while the
       port is busy
     - It is ignored and the register keeps its value. A command is taken
       once busy reads clear.
   * - An I2C or MDIO command arrives in the clock in which the port's
       previous transaction ends
     - The port is still busy in that clock and the command is ignored.
   * - An I2C command arrives while the master clears the bus after a reset
     - The command is taken and shows busy, and its transaction starts in
       the clock after the bus clear ends.
   * - An I2C command arrives while a target holds SDA low through the bus
       clear
     - The command is taken and stays busy while the bus clear repeats its
       clear cells. It starts once a clear cell has ended with SDA high.
   * - A camera domain reset meets an I2C command to that camera's port
     - The transaction is not started, or is ended at once, and bit 2 of
       ``i2c_status`` is set. A transaction that ended in the two system
       clocks before the reset reached the register file is reported the
       same way, and ``i2c_data`` keeps its value. The first command after
       the reset ends is taken, and its transaction starts once the bus
       clear of section 3.4 has ended.
   * - A system reset meets an I2C or MDIO transaction
     - The lines are released within one system clock, the registers return
       to their reset values and no result is reported.

4.4 Register Accesses During a Reset of a Domain
------------------------------------------------

Every register sits in the system clock, so a reset of another domain never
stops the register bus. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - The host reads a counter of a domain that is in reset or whose
       clock has stopped
     - The read returns the last value mirrored into the system clock with
       status 0. It never waits on the stopped domain. During a camera reset
       the good, bad, frame and ignored-line counts keep their values.
   * - The host writes a core register during a pixel reset
     - The write takes effect in the register file. Its block is sent once
       the pixel side leaves reset, together with every other core register.
   * - The host writes ``domain_reset`` while a register write to that
       domain's configuration is crossing
     - The crossing is reset on both sides. The block is sent again once
       the domain leaves reset, so the domain always starts with the
       current configuration.
   * - The host writes the geometry during a camera reset
     - The write takes effect in the register file, and the geometry is sent
       to the camera once the capture's crossing leaves reset.
   * - A register access meets a system reset
     - The access in progress and its reply are lost. Accesses taken after
       the reset ends see the reset values.

4.5 SDRAM Ports
---------------

The arbiter serves the two camera write ports, video out and the segmenter
read port of each channel. The cases of requests that meet are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Requests of several ports are waiting when the arbiter chooses
     - A write burst goes first. Between the two camera write ports the
       port not served last goes first. Without a write, video out goes
       first, and between the segmenter ports the one not served last goes
       first. A new choice is made only while the controller's command
       register is empty, so a request that arrives while a burst is chosen
       waits for the next choice.
   * - The segmenters ask for bursts while writes and video reads fill the
       SDRAM
     - The segmenters wait, with no bound on their waiting time from the
       arbiter. The segmenter is elastic, so the wait lengthens the latency
       and loses no data.
   * - A refresh falls due while bursts are waiting
     - The refresh waits for the burst in progress and goes before the next
       row activation.
   * - A write request is presented before its 16 words are in the port's
       FIFO
     - The port refuses the request until the words are in.
   * - Read bursts of one port are in flight together
     - Their data returns in request order.
   * - A pixel reset meets a granted write burst
     - The burst is written whole with its own words. Every other burst of
       which the port took a word is discarded and counted in
       ``bursts_discarded`` (specification, section 7.2).
   * - A pixel or video reset meets a granted read burst
     - The burst is still executed, and the arbiter drops its data, so the
       port never takes data from before its reset.
   * - The camera writer and a reader address the same frame slot
     - The writer only writes the slot of the frame now arriving. The
       segmenter reads slots of earlier frames and video out reads the
       slot of a listed or newest good frame, so a slot is never read while
       it is written. After 15 bad frames in a row the writer skips the tag
       that would name the slot of the newest good frame (specification,
       section 7.1).

4.6 Datagrams on the Transmitter
--------------------------------

The transmitter chooses the next datagram in every clock and starts the one
chosen a clock earlier once the previous datagram and its gap have ended. A
datagram is never interrupted. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Datagrams of several kinds are ready together
     - They are sent in the order ARP reply, register reply, status
       datagram, detection datagram.
   * - A source becomes ready while the transmitter is idle, one clock after
       a source of lower priority
     - The lower one, chosen in the clock before, is sent first, and the
       higher one waits for the next choice.
   * - Detection datagrams of both channels are ready together
     - They are sent in turn, starting with the channel that was not
       served last, so neither channel can hold off the other.
   * - A detection datagram finds its channel's datagram FIFO full
     - The new datagram is dropped whole and counted in the status datagram.
       Datagrams already queued are sent.
   * - Detection datagrams are switched off (control bit 0) while a payload
       is handed to the transmitter
     - The decision is taken at the first word of each payload, so a payload
       is sent or dropped whole. A write decides every payload whose first
       word is handed on two system clocks or more after the write takes
       effect.
   * - A pixel reset meets a payload that the transmitter is loading
     - The load ends, no datagram is sent for the payload, and the payload
       is counted as dropped in the status datagram.
   * - A change of loss state and a periodic status datagram fall due
       together
     - The change is sent first with reason 1, and the periodic datagram
       follows it with reason 0.
   * - The loss state of a channel changes again before the datagram that
       reports the first change has been decided
     - One datagram reports the state at its decision, which is made one
       clock before it starts. A change that is undone before that decision
       is not reported.

4.7 Lists and Video Out
-----------------------

The cases of lists that meet video out are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``video_channel`` is written while a detection payload is handed
       to the transmitter
     - The payload in progress is taken by video out or not as decided at
       its first word. Lists of the newly named channel are taken from the
       first one that starts after the write, once no list of the other
       channel is being taken (specification, section 11.4).
   * - Lists of both channels are handed on at the same time
     - Video out takes only lists of the named channel, so the other one is
       not taken.
   * - A detection list reaches video out at a video start of frame
     - The frame and all boxes of that list, or of the list held before it,
       are shown together. A frame is never shown with the boxes of another
       frame.
   * - A video reset meets a list that is being recorded for video out
     - The list is not recorded, and the next list is taken from its first
       word.
   * - A pixel or system reset meets a held list
     - The held list is forgotten, and video out shows no picture until its
       channel has a good frame (specification, section 11.3).

4.8 Pair Banks and Motion Records
---------------------------------

The cases inside a channel core are listed below. They are seen at the
datagrams only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A frame ends while no pair bank is free
     - Its pairs are discarded, it gets no fit, and it is counted in
       ``frames_unfitted``. The fit chain restarts (specification, section
       8.4).
   * - The matcher's frame_end of a frame begun before a fit reset arrives
       in the first clock after the reset
     - It hands over no bank and is counted in ``frames_unfitted``. The next
       frame starts the chain.
   * - A fit result arrives while another waits in the motion unit
     - The newer result replaces the waiting one (specification, section
       8.5). The fitter's results are at least 256 fit clocks apart, so this
       does not happen in operation.
