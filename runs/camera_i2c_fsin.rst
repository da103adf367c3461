.. ---------------------------------------------------------------------------
.. camera_i2c_fsin.rst   first line in the VSYNC clock, I2C bus clear, FSIN
.. ---------------------------------------------------------------------------

==============================================
First Line, I2C Bus Clear and FSIN
==============================================

1 Causes and Fixes
==================

A line whose HSYNC rose in the clock of the VSYNC edge was dropped. The
line checks of the capture ran in the clock of the VSYNC edge, and the
first pixel was gated by ``frame_active``, which the frame start sets a
clock later, so the line never opened and the frame ended a line short. A
sensor that starts its first line with VSYNC had every frame judged bad and
its channel never left the lost state. The HSYNC and pixel path now has one
more register stage, so the line reaches the checks a clock after the frame
has started. A pixel at the line stage in the clock of the VSYNC edge was
sampled a clock before that edge, so it belongs to the old frame and is
written only when it completes that frame.

The I2C bus clear after a reset ended at the first SDA sample that read
high and then sent a separate stop cell. The SCL low phase of that cell
clocked a transmitting target on to its next bit, which could be a zero, so
the STOP did not take place and the next transaction ran against the rest
of the target's byte. Each clear cell now has the events of a stop cell,
and the clear ends only when SDA reads high at the end of a cell, after its
STOP (I2C port timing document, section 1).

``cam0_fsin`` and ``cam1_fsin`` were tied low in the shell. They now follow
bit 2 of ``cam_control``.

2 Tests
=======

Each fault has a top-level scenario in the CI lists of S and T, written
from the documents. The results on the RTL before the mends (59c291c) and
after them (1b9712d) are listed below.

======================  ======================  ======================  ==========================================
Scenario                59c291c, S / T          1b9712d, S / T          What failed before
======================  ======================  ======================  ==========================================
``vsync_first_line``    11 / 25 checks failed   passed / passed         frames with the first line in the VSYNC
                                                                        clock counted bad, channel lost, lists
                                                                        missing
``i2c_bus_clear``       7 / 10 checks failed    519 / 797 checks,       target not idle after the clear, the next
                                                0 failed                read answered with status 2
``cam_control_pins``    13 / 13 checks failed   passed / passed         FSIN 0 for every value of ``cam_control``
======================  ======================  ======================  ==========================================

On 59c291c the channel of ``vsync_first_line`` in S was lost with causes
0x42 (line time-out and aborted) rather than cause 5, because the long
vertical blanking of S runs past the line time-out before the next VSYNC.
The unit testbench of the I2C master (``make -f tb/tb.mk tb-control``)
failed 5 of 107 checks on the old master with its new cases and passed all
107 on the new one. The old testbench had passed 71 of 71 on the old
master.

The whole CI list of the top-level testbench, 35 scenario runs, passed on
1b9712d in 19 minutes 40 seconds on a loaded machine. The new scenarios take
11 to 157 seconds each.

3 Not Checked
=============

``i2c_bus_clear`` runs with the cameras idle, and nothing asserts that the
command sent after the reset arrives inside the clear, which it does by
about 2.5 us. The lead of one clock between VSYNC and the first HSYNC is
run only in T, the lead of two only in S and T's channel 1. The bus clear
was checked against the testbench's target model only, which recognises a
STOP inside a byte and takes no part in arbitration.
