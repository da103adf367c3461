.. ---------------------------------------------------------------------------
.. host_port_size.rst   logic of the Ethernet host port and register bus
.. ---------------------------------------------------------------------------

==========================================
Size of the Ethernet Host Port
==========================================

1 Cause and Fix
===============

The requirements estimate the Ethernet host port and register bus at 3,800
LUTs and 10 EBR. Its modules, synthesized alone from the RTL of commit
cfc04f5, came to 6,212 logic cells and 5,625 registers, counting a CCU2C as
two cells and a DPR16X4 as four. The register file held 1,829 of the cells.
About 1,080 of its LUT4 are the read multiplexer, an AND-OR of roughly 1,300
readable register bits, and 124 of its CCU2C were the range compares of the
write clamps, which Yosys maps onto carry chains. The next largest parts
were the header shift register of the transmitter, whose ARP template alone
costs 165 LUT4, and three queues of three words built from registers in the
receiver and in both detection list ports.

The following changes keep every register, field, format, priority and
timing rule as the interface document states them.

* The write clamps test the high bits of the written value, so no clamp
  needs a carry chain.
* The pixel side of each configuration crossing keeps the handshake's own
  destination register as the block. A second copy that loaded from it one
  pixel clock later was removed, so a block reaches the channel one pixel
  clock sooner.
* The six domain reset bits share one timer, because every write of
  ``domain_reset`` restarts the time of all of them.
* The word decode of the register file is made from two one-hot predecodes
  of the address.
* The I2C masters use the command that the register file holds from the
  start pulse to done, instead of a copy of their own.
* The reply queue of the receiver and the output queues of the list ports
  are four-word distributed RAMs with read and write pointers.
* The request buffer of the receiver has 48 words in three RAM banks, since
  a request fills at most 34.
* The status period timer holds the time left plus one, so it reloads with
  the period itself and its reload subtractor is gone.
* In the list port the last mark of a popped word, which leaves the block
  RAM late in the clock, only selects between counts and compares made from
  registers. This was done because the list port missed 166 MHz on seed 2
  after the queue change, at 162.42 MHz on the path from the block RAM
  through the read count into its gray code.

Two other layouts were tried and left out. A transmitter that captured the
addresses and chose each header byte by its position took 1,015 LUT4 against
944 for the shift register. A mirror of the register file in distributed
RAM would remove the storage registers from the read multiplexer, but the
reset values must then come from a table and a valid bit a word, which
leaves an estimated gain of 100 to 200 cells, and it was not built.

2 Runs
======

Each module was synthesized alone with ``synth_ecp5 -nowidelut`` (Yosys 0.69,
``TMPDIR=/tmp``), and the changed modules were placed and routed with
``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer
static --freq 166 --detailed-timing-report`` on seeds 1 and 2. A pre-pack
script set 166 MHz on the system clock and on eth_rx_clk, 119 MHz on the
pixel clock of the list port and 166 MHz on the pixel clock of the register
file (``ctx.addClock``). The "before" runs used the RTL of commit cfc04f5,
the "after" runs that of commit acf2a42. The Ethernet runs used fabric
registers in place of the IDDRX1F and ODDRX1F cells, which nextpnr does not
pack out of context.

The worst system-clock paths after the change are listed below::

    register file, seed 1   channel_hit -> high_word            1.29 ns logic, 3.98 ns routing
    receiver, seed 2        lengths_match -> overrun_count      2.28 ns logic, 3.44 ns routing
    list port, seed 1       dropped count sync -> dropped_count 2.33 ns logic, 3.49 ns routing

3 Results
=========

The resources of each module synthesized alone are listed below, before and
after. The list port is counted twice and the I2C master three times in the
total, as the shell builds them. The transmitter and the MDIO master were
not changed.

=====================  ===========  ===========  =========  ===========  =========  ===============
Module                 LUT4         CCU2C        DPR16X4    FF           EBR        Logic cells
=====================  ===========  ===========  =========  ===========  =========  ===============
Register file          1507 / 1414  161 / 12     0 / 0      2663 / 2297  0 / 0      1829 / 1438
Ethernet transmit      944 / 944    111 / 111    0 / 0      618 / 618    2 / 2      1166 / 1166
Ethernet receive       889 / 732    148 / 149    35 / 35    904 / 812    0 / 0      1325 / 1170
Status builder         369 / 325    56 / 40      0 / 0      384 / 384    0 / 0      481 / 405
List port, each        360 / 227    52 / 52      0 / 9      332 / 237    2 / 2      464 / 367
Events                 35 / 35      0 / 0        0 / 0      50 / 50      0 / 0      35 / 35
I2C master, each       112 / 110    5 / 5        0 / 0      86 / 53      0 / 0      122 / 120
MDIO master            66 / 66      8 / 8        0 / 0      84 / 84      0 / 0      82 / 82
Total                  4866 / 4302  603 / 439    35 / 53    5625 / 4878  6 / 6      6212 / 5392
=====================  ===========  ===========  =========  ===========  =========  ===============

The achieved frequencies out of context are listed below, in MHz, with
nextpnr's logic cell count of seed 1.

=====================  =======  ======  ==============  ==============  ===========
Module                 Clock    Target  Before, s1, s2  After, s1, s2   Cells
=====================  =======  ======  ==============  ==============  ===========
Register file          sys      166     183.65, 185.84  189.54, 211.28  1895 / 1454
Register file          pix      166     288.35, 263.92  260.28, 235.90
Ethernet receive       sys      166     173.88, 163.69  180.86, 174.95  1534 / 1363
Ethernet receive       eth_rx   166     215.05, 198.53  202.92, 203.92
List port              sys      166     174.19, 180.93  171.85, 182.92  493 / 422
List port              pix      119     178.73, 187.51  194.89, 192.34
Status builder         sys      166     190.33, 191.72  182.32, 185.22  481 / 442
I2C master             sys      166     205.38, 216.73  205.68, 192.94  137 / 130
Ethernet transmit      sys      166     185.60, 184.57  not changed     1235
=====================  =======  ======  ==============  ==============  ===========

The receiver missed 166 MHz on seed 2 before the change and meets it on both
seeds after it.

4 What Failed or Went Unchecked
===============================

The unit stays 42 percent above the estimate of 3,800 LUTs, at 5,392 logic
cells. The figures are those of the modules alone, without the bus stages
and gates of the shell, and the unit was not synthesized again with the
hierarchy kept. The full device was not placed and routed. The words of a
list port or of the reply queue now leave a distributed RAM read instead of
a register, which adds one LUT delay to the paths into the transmitter, and
those paths lie outside every unit run. Hold was not reported by nextpnr in
these runs.
