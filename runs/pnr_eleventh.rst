.. ---------------------------------------------------------------------------
.. pnr_eleventh.rst   eleventh place-and-route pass, layout of the list port
.. ---------------------------------------------------------------------------

====================================
Eleventh Place-and-Route Pass
====================================

1 Cause and Fix
===============

The list port mend of f2fbe57 (record of the payloads in transit at a pixel
reset) changed the netlist of both variants, so both were laid out again.
Each set was built with ``make pnr-all`` from a fresh clone, with the
committed LPF, floorplan and shell lock and no allow-fail option. The
layout uses no ECO script or patch, and none exists in the tree.

======  =======  ==========================================================================
Set     Commit   Outcome and fix
======  =======  ==========================================================================
20      f2fbe57  Seven runs ended with the figures of set 21 below, to the last digit of
                 every clock and check. B seed 1 was stopped twice by the watch in its
                 final strict legalisation, after 30 minutes without a line of output. A
                 third run of B seed 1 with a 90-minute limit was still in the legaliser
                 after 40 minutes when a stop of the machine ended it. 59fcbd3 raises the
                 silence limit of the watch to 90 minutes and changes no other input.
21      59fcbd3  the layout of this record, sections 2 and 3
======  =======  ==========================================================================

The RTL, constraints and floorplan of 59fcbd3 are those of f2fbe57. Set 20
shared the machine with the full-length, simulation and coverage runs of
f2fbe57. In set 21 the simulation and coverage runs ran at a lower
scheduling priority beside it.

2 Runs
======

The clocks of set 21 are listed below in MHz, with each clock's target
under its name. A star marks a miss.

========  ======  ===================================================  ======  ============  =====  =====
Run      Region  Crossing (ns)                                        Hold    Reset paths   I/O    Shell
=======  ======  ===================================================  ======  ============  =====  =====
21 A s1  pass    2.763, I2C port 1 unit reset synchronizer            0.002   717, 717      0.150  pass
21 A s2  pass    3.203, core domain reset stage, system side          0.009   717, 717      0.150  pass
21 A s3  pass    1.961, camera 0 capture reset synchronizer           0.002   717, 717      0.150  pass
21 A s4  pass    1.739, I2C port 1 unit reset synchronizer            0.000*  717, 717      0.150  pass
21 B s1  pass    1.622, core domain reset stage, system side          0.009   1,188, 1,188  0.150  pass
21 B s2  pass    1.539, video domain reset synchronizer, system side  0.009   1,188, 1,188  0.150  pass
21 B s3  pass    2.302, Ethernet receive reset synchronizer           0.009   1,188, 1,188  0.150  pass
21 B s4  pass    2.414, I2C port 0 unit reset synchronizer            0.009   1,188, 1,188  0.150  pass
=======  ======  ===================================================  ======  ============  =====  =====

The shell check of each seed compares A and B of that seed, so the shell
column is the same for both images of a seed. Every held cell takes one
site in both images on all four seeds. The flush flag synchronizers of row
X64 arrive 1.058 to 2.054 ns after their launch against the 8 ns bound.

A seed 4 fails hold by a tie. Write pointer bit 6 of the frame-word FIFO
of channel 0's segmenter sits in the slice at X61/Y45, in the hold band of
the block RAM at X60/Y46, and its earliest arrival at the address pin ADA11
is 0.465 ns against 0.003 ns of hold and the 0.462 ns skew bound, a slack
of 0.000 ns. The floorplan script reported the eight registers of that
pointer as left in a hold band, because the pre-route hold spacing moves
their carry chain whole and found no free offset for it. Two runs of B
left 9 and 3 registers of other counters in a band and passed hold.

The I/O margin is the RGMII transmit data after the clock edge at the PHY,
an assumed figure, on every run. The distributed-RAM read paths of the
small FIFOs are reported as not checked, as before.

4 Not Checked
=============

The logs of set 20 were lost with the stop of the machine. Its figures in
section 1 were read from them while they existed. The cause of the slow
legalisation of B seed 1 was not found, because the legaliser writes no
line while it runs. No bitstream was loaded into a device.
