.. ---------------------------------------------------------------------------
.. utilization_third.rst   per-unit cells of both variants beside the estimates
.. ---------------------------------------------------------------------------

==========================================
Per-Unit Utilization, Third Pass
==========================================

1 Method
========

``make utilization`` was run on commit 5650f38, whose RTL is that of the
place-and-route runs of this pass (2e6f401). ``tools/unit_utilization.py``
synthesizes each variant once with ``synth_ecp5 -nowidelut -noflatten`` and
adds up the cells below each unit's instances. Logic cells are LUT4 + 2
CCU2C + 4 DPR16X4. The estimates are the requirements' figures for one unit,
and in variant B each channel's fitter and pair buffer is compared with one
fitter's estimate. The camera rows hold the sensor I2C master of their port
and the four camera stream stages, and the video row holds the transmitter's
I2C master. The hierarchy is kept, so the counts lie a little above those of
the flattened images, and the same RTL moved by up to 2 percent between runs.

2 Variant A
===========

The cells of each unit of variant A are listed below.

===================================  ======  =====  =======  ======  ===  ====  ===========  ========  ========  =========
Unit                                   LUT4  CCU2C  DPR16X4      FF  EBR  MULT  Logic cells  Est. LUT  Est. EBR  Est. MULT
===================================  ======  =====  =======  ======  ===  ====  ===========  ========  ========  =========
Camera capture 0                        533    193        3   1,123    0     0          931       700         2          0
Camera capture 1                        533    193        3   1,123    0     0          931       700         2          0
SDRAM controller, arbiter and ports   1,773    438       35   2,251    7     0        2,789     3,200        12          0
Ethernet and register bus             4,115    454       53   4,985    6     0        5,235     3,800        10          0
Video out                               965    292        0   1,105    6     0        1,549     1,400         6          0
Clocks, reset, health, statistics       534    211        0     570    0     0          956     1,200         2          0
Matcher 0                             2,148  1,301       78   7,130   52     0        5,062    16,000        52          0
Segmenter 0                           4,714  1,346      119   5,707   26     6        7,882     8,000        12         12
Motion unit 0                           897    276       28   3,137    0     8        1,561         -         -          -
Core port stages 0                      124      0        0     724    0     0          124         -         -          -
Fitter and pair buffer 0              3,099  1,506      172   9,135    5    54        6,799     7,000         6         80
Glue, shell                             235     33        0     391    0     0          301         -         -          -
Glue, top level                           1      0        0       0    0     0            1         -         -          -
Total                                19,671  6,243      491  37,381  102    68       34,121         -         -          -
===================================  ======  =====  =======  ======  ===  ====  ===========  ========  ========  =========

3 Variant B
===========

The cells of each unit of variant B are listed below.

===================================  ======  =====  =======  ======  ===  ====  ===========  ========  ========  =========
Unit                                   LUT4  CCU2C  DPR16X4      FF  EBR  MULT  Logic cells  Est. LUT  Est. EBR  Est. MULT
===================================  ======  =====  =======  ======  ===  ====  ===========  ========  ========  =========
Camera capture 0                        533    193        3   1,123    0     0          931       700         2          0
Camera capture 1                        533    193        3   1,123    0     0          931       700         2          0
SDRAM controller, arbiter and ports   1,773    438       35   2,251    7     0        2,789     3,200        12          0
Ethernet and register bus             4,115    454       53   4,985    6     0        5,235     3,800        10          0
Video out                               965    292        0   1,105    6     0        1,549     1,400         6          0
Clocks, reset, health, statistics       508    211        0     570    0     0          930     1,200         2          0
Matcher 0                             2,044  1,298       78   6,853   37     0        4,952    10,000        40          0
Segmenter 0                           4,633  1,343      119   5,685   26     6        7,795     6,500         9          8
Motion unit 0                           897    276       28   3,137    0     8        1,561         -         -          -
Core port stages 0                      124      0        0     724    0     0          124         -         -          -
Fitter and pair buffer 0              2,546    899      155   6,017    3    24        4,964     5,500         5         44
Matcher 1                             2,044  1,298       78   6,853   37     0        4,952    10,000        40          0
Segmenter 1                           4,633  1,343      119   5,685   26     6        7,795     6,500         9          8
Motion unit 1                           897    276       28   3,137    0     8        1,561         -         -          -
Core port stages 1                      124      0        0     724    0     0          124         -         -          -
Fitter and pair buffer 1              2,586    899      155   6,017    3    24        5,004     5,500         5         44
Glue, shell                             235     33        0     391    0     0          301         -         -          -
Glue, top level                           2      0        0       0    0     0            2         -         -          -
Total                                29,192  9,446      854  56,380  151    76       51,500         -         -          -
===================================  ======  =====  =======  ======  ===  ====  ===========  ========  ========  =========

4 Units Above Their Estimates
=============================

The units that are above the requirements' estimate, and what was done in
this pass, are listed below. Logic cells are compared with the estimated
LUTs.

=================================  ========  ========  ===================================================
Unit                               Cells     Estimate  Work of this pass
=================================  ========  ========  ===================================================
Ethernet and register bus          5,235     3,800     read decode, clamps, queues in distributed RAM and
                                                       one reset timer took it from 6,212 cells, measured
                                                       module by module (host port size record)
Segmenter, B                       7,795     6,500     one scout for both references and a parity-banked
                                                       strip cache took it from 9,375 (segmenter area
                                                       record); the back end of 3,116 was not changed
Camera capture with sensor I2C     931       700       the capture is 679 cells; the I2C master and the
                                                       four stream stages across the die were added
Video out with transmitter I2C     1,549     1,400     64 boxes with a rasterized outline line replace 8
                                                       boxes with comparators (video timing record)
=================================  ========  ========  ===================================================

The fitter with its pair buffer is now below its estimate in both variants,
6,799 cells with 54 multipliers in A and about 5,000 cells with 24
multipliers a channel in B, against 7,000 and 5,500. In the previous pass it
was 9,415 in A and 7,999 for the fitter that B shared between its channels.
Its wide products use MULT18X18D. No multiplier of the design is mapped to
logic. The synthesis logs of both variants at 2e6f401 map every ``$mul``
through the DSP template and name no soft multiplier. The solver divides through one serial divider and forms its
numerators in turn, and the refit's 48 x 48 product uses one MULT18X18D in
nine limbs.

The block RAM of the segmenter, 26 a channel against estimates of 12 and 9,
and of the matchers, below their estimates, give totals of 102 EBR in A
and 151 in B against 104 and 142.

5 Not Checked
=============

The counts are from synthesis. The packed counts of the placed designs are
in the place-and-route record of this pass.
