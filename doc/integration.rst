Coyote-TXS integration notes
============================

Coyote-TXS is delivered as a hard block, ``coyote_txs``, flat with one level
and 270.918 x 137.700 um. The NIC carries two, one for each 200 Gb/s port. You
place each instance with its south edge facing the north edge of its port's
transmit engine and its west edge toward the host interface and the clock
sources. Its ports, formats and registers are defined in Coyote-TXS interface.

These notes describe release 1.2, which holds two speed grades of the block:
release 1.1's 800 MHz grade, unchanged, and a 1 GHz grade in the same outline
with the same pins (section 1 GHz grade). The figures below are the 800 MHz
grade's and come from run r10, the whole sign-off of release 1.1's routed
layout, unless a table names another run. Each table names the run that made its figures, and is updated when a
later run replaces them. Release 1.3 added a late change to both grades
(section Release 1.3), release 1.4 a compact derivative of the 800 MHz
part in a smaller outline (section Release 1.4: compact derivative), and
release 1.5 mends of the function in those three levels, laid out afresh
(section Release 1.5), and release 1.6 a change of the arbiter in the same
three levels, laid out afresh again (section Release 1.6).

Release 1.5 changes four behaviours of the function, which releases 1.1 to
1.4 keep as follows. A read or clear of ``ERROR`` can see or clear bit 2 or 3
of an event that comes after it in the stream. With ``split_min`` 0, a QP
requests the R2T class when its usable window holds ``pdu_overhead`` alone,
and then sends an H2CData PDU with no data. A write to an enabled QP that
leaves its R2T table entry valid with a remaining length of 0 is taken, and the
next build sends an H2CData PDU with no data. A contended configuration read
that finds the descriptor FIFO full takes a freed entry only when no build is
granted, so the read and the events behind it wait for as long as builds keep
the FIFO full.

Release 1.6 changes the rate of a QP that streams alone beside events. In
releases 1.1 to 1.5 such a QP loses the slot that an event takes from one of
its builds, so events 5, 6, 7 or 9 cycles apart, within the budget of one in
four cycles, lower its rate to between 4.2 and 5.0 cycles per descriptor.
From release 1.6 it keeps one descriptor in four cycles (Coyote-TXS
interface, section Scheduling). Two or more streaming QPs keep that rate in
every release.

Release 1.1
-----------

Release 1.1 replaces release 1.0 in place. Its outline, pins, pin order and
pin layers, clocks, modes, port budgets, SRAMs and their row, supply straps
and scan chains are those of release 1.0, and ``make views`` compares the
abstract's size, origin and every pin shape with release 1.0's and fails on
any difference. Inside the block the arbiter and the eligibility array gained
clock gates (Coyote-TXS specification, section Clock gating), which lower the
standard cells' power on the workload by 23.6%, from 7.35 to 5.62 mW (runs r07 and r10), with the
total at 48.3 mW. The netlist, GDS, SPEF and
Liberty views are new, so you take all of them from release 1.1 together.

The port budgets in the SDC are unchanged, but the block's own share of each
port path moved with the new layout. The table gives the worst arc of each
port group in the ``func`` Liberty views at an input transition of 20 ps and a
load of 5 fF, as ``make liberty-compare`` (``flow/liberty_ports.py``) printed
it for the views of runs r07 and r10. A setup or hold figure is the
constraint at the pin, and a delay figure is from the clock pin to the
output. The largest changes in the ``shift`` views are on ``scan_en``, whose
setup fell by 277 ps at FF and by 536 ps at SS.

.. list-table:: Port timing of the ``func`` Liberty views at SS and FF, release 1.0 (run r07) and 1.1 (run r10), in ps
   :header-rows: 1
   :widths: 16 14 17 17 18 18

   * - Ports
     - Figure
     - SS, 1.0
     - SS, 1.1
     - FF, 1.0
     - FF, 1.1
   * - ``db_ready``
     - max delay
     - 233.74
     - 227.56
     - 129.80
     - 126.79
   * - ``db_ready``
     - min delay
     - 218.26
     - 213.88
     - 123.70
     - 120.98
   * - ``db_rst_n``
     - setup
     - 220.42
     - 264.85
     - 119.57
     - 145.22
   * - ``db_rst_n``
     - hold
     - 24.88
     - 44.16
     - 18.84
     - 30.89
   * - ``db_valid``
     - setup
     - 177.78
     - 208.27
     - 97.66
     - 115.17
   * - ``db_valid``
     - hold
     - 36.61
     - 30.09
     - 26.43
     - 19.24
   * - ``desc_ready``
     - setup
     - 148.94
     - 177.01
     - 69.38
     - 76.62
   * - ``desc_ready``
     - hold
     - 226.94
     - 208.26
     - 146.10
     - 129.21
   * - ``desc_valid``
     - max delay
     - 581.85
     - 464.45
     - 318.86
     - 260.64
   * - ``desc_valid``
     - min delay
     - 562.55
     - 438.59
     - 308.84
     - 250.28
   * - ``elig_valid``
     - max delay
     - 476.53
     - 443.75
     - 269.74
     - 250.94
   * - ``elig_valid``
     - min delay
     - 461.18
     - 427.72
     - 261.06
     - 243.13
   * - ``evt_credit``
     - max delay
     - 621.89
     - 651.56
     - 364.69
     - 365.87
   * - ``evt_credit``
     - min delay
     - 596.90
     - 618.44
     - 346.85
     - 349.75
   * - ``evt_ready``
     - max delay
     - 566.33
     - 570.75
     - 317.14
     - 315.81
   * - ``evt_ready``
     - min delay
     - 551.02
     - 550.56
     - 309.43
     - 305.97
   * - ``evt_valid``
     - setup
     - 155.19
     - 103.57
     - 71.34
     - 47.00
   * - ``evt_valid``
     - hold
     - 197.51
     - 207.86
     - 127.72
     - 124.46
   * - ``rst_n``
     - setup
     - 206.95
     - 184.41
     - 114.30
     - 100.65
   * - ``rst_n``
     - hold
     - 234.80
     - 214.03
     - 141.70
     - 131.46
   * - ``db_data``
     - setup
     - 53.70
     - 61.48
     - 25.13
     - 28.09
   * - ``db_data``
     - hold
     - 37.81
     - 39.96
     - 27.65
     - 28.50
   * - ``desc_data``
     - max delay
     - 648.61
     - 631.25
     - 361.17
     - 349.84
   * - ``desc_data``
     - min delay
     - 410.88
     - 392.80
     - 234.60
     - 228.57
   * - ``elig_class``
     - max delay
     - 455.62
     - 499.45
     - 258.88
     - 276.77
   * - ``elig_class``
     - min delay
     - 431.77
     - 434.76
     - 248.60
     - 247.89
   * - ``elig_qp``
     - max delay
     - 469.46
     - 505.51
     - 266.10
     - 279.48
   * - ``elig_qp``
     - min delay
     - 439.97
     - 422.38
     - 252.98
     - 242.52
   * - ``evt_data``
     - setup
     - 223.46
     - 202.19
     - 112.28
     - 93.24
   * - ``evt_data``
     - hold
     - 244.98
     - 233.40
     - 148.89
     - 140.38
   * - ``scan_in``
     - setup
     - 7.15
     - 1.87
     - 3.67
     - 0.15
   * - ``scan_in``
     - hold
     - 255.31
     - 220.73
     - 146.59
     - 130.56
   * - ``scan_out``
     - max delay
     - 607.18
     - 569.70
     - 336.09
     - 321.98
   * - ``scan_out``
     - min delay
     - 319.52
     - 311.04
     - 182.60
     - 184.59


1 GHz grade
-----------

Release 1.2 adds a 1 GHz grade of the block, ``coyote_txs_1ghz``, for a chip
that clocks its NIC pipeline at 1 GHz. It is the same cell, ``coyote_txs``,
with the same RTL, outline, pins, pin order and pin layers, clocks and modes,
SRAM row, supply straps and scan chains as release 1.1's 800 MHz grade, and
``make GRADE=coyote_txs_1ghz views`` fails if its abstract's size, origin or
any pin differs from release 1.0's. It drops into the same place on your chip.
Its views are built into ``build/coyote_txs_1ghz/views`` under the same file
names as the 800 MHz grade's (section Views), from its own layout; take all of
them together, from one grade. The figures in this section come from the
grade's whole sign-off, run r28, on the layout of run r27.

Every port budget is the same in picoseconds as at 800 MHz: 560 ps outside on
``evt_valid``, ``evt_data``, ``desc_ready`` and ``rst_n``, 625 ps on the core
outputs and 800 ps on the doorbell port, counted from the mean clock arrival
at the port registers. The core clock is 1.0 ns in ``func``, with 35 ps of
setup and 8 ps of hold uncertainty, and the scan ports in ``func`` have 40% of
it (400 ps). ``db_clk`` stays at 2.0 ns and scan shift at 10 ns. The bound on
the doorbell crossings is 1.0 ns, one core period, in both modes.

.. list-table:: Clock figures of the 1 GHz grade, run r28, sign-off extraction, both modes alike
   :header-rows: 1
   :widths: 34 33 33

   * - Clock and corner
     - Mean insertion delay
     - Port skew in ``func`` (limit)
   * - ``clk`` at SS
     - 317.8 ps
     - 25.0 ps (50 ps)
   * - ``clk`` at TT
     - 235.5 ps
     - 15.3 ps (50 ps)
   * - ``clk`` at FF
     - 189.0 ps
     - 10.4 ps (50 ps)
   * - ``db_clk`` at SS
     - 107.9 ps
     - 1.6 ps (100 ps)
   * - ``db_clk`` at TT
     - 79.3 ps
     - 1.2 ps (100 ps)
   * - ``db_clk`` at FF
     - 63.0 ps
     - 1.2 ps (100 ps)

The means count as in section Insertion delay and skew. Against the 800 MHz
grade (run r10: 324.1 ps for ``clk`` and 110.6 ps for ``db_clk`` at SS) the
grade's ``clk`` arrives 6.3 ps earlier at SS, so your tree's balance at the
block's clock pin moves by that much between the grades.

The table gives the worst arc of each core port group in the ``func`` Liberty
views at SS and FF at an input transition of 20 ps and a load of 5 fF, for the
800 MHz grade (views built from release 1.1's final layout, rebuilt byte for
byte on this release's scripts; they equal run r10's figures) and the 1 GHz
grade (run r27's layout), as ``make
GRADE=coyote_txs_1ghz liberty-compare OLD_VIEWS=build/coyote_txs/views``
printed it. A setup or hold figure is the constraint at the pin, and a delay
figure is from the clock pin to the output. The 1 GHz grade's ``desc_data``
figure at FF lies outside its table's index and is extrapolated. The block's
own share of each
input path shrank, so your side keeps its whole 560 ps; the doorbell port's
figures moved by 11 ps or less, and in ``shift`` the largest change is on
``scan_en``, whose setup rose by 349 ps at SS within its 4 ns budget.

.. list-table:: Port timing of the ``func`` Liberty views, 800 MHz and 1 GHz grades, in ps
   :header-rows: 1
   :widths: 16 14 17 17 18 18

   * - Ports
     - Figure
     - SS, 800 MHz
     - SS, 1 GHz
     - FF, 800 MHz
     - FF, 1 GHz
   * - ``evt_data``
     - setup
     - 202.19
     - 12.60
     - 93.24
     - 1.78
   * - ``evt_valid``
     - setup
     - 103.57
     - 11.83
     - 47.00
     - 4.24
   * - ``desc_ready``
     - setup
     - 177.01
     - 51.38
     - 76.62
     - 26.54
   * - ``rst_n``
     - setup
     - 184.41
     - 53.26
     - 100.65
     - 35.79
   * - ``rst_n``
     - hold
     - 214.03
     - 216.11
     - 131.46
     - 119.08
   * - ``desc_valid``
     - max delay
     - 464.45
     - 553.57
     - 260.64
     - 311.88
   * - ``desc_data``
     - max delay
     - 631.25
     - 539.97
     - 349.84
     - 309.39
   * - ``evt_ready``
     - max delay
     - 570.75
     - 550.78
     - 315.81
     - 309.12
   * - ``evt_credit``
     - max delay
     - 651.56
     - 552.84
     - 365.87
     - 324.31
   * - ``elig_qp``
     - max delay
     - 505.51
     - 532.61
     - 279.48
     - 292.23
   * - ``db_rst_n``
     - setup
     - 264.85
     - 221.60
     - 145.22
     - 121.70

Inside the block the reset is distributed by a planned tree from its port
buffer (Coyote-TXS specification, section 1 GHz grade), since ``rst_n``
reaches the clock gates' enables, whose clock pins lead their registers. The
power-up rule for the resets is the same as for the 800 MHz grade (section
Resets).

.. list-table:: Power of the 1 GHz grade on the workload at TT, run r28, ``make GRADE=coyote_txs_1ghz power-split``
   :header-rows: 1
   :widths: 60 40

   * - Part
     - mW
   * - Total
     - 60.52
   * - SRAMs, estimate (3.75 mW assumed for each)
     - 53.04
   * - Standard cells
     - 7.48
   * - of which the context pipeline, the eligibility array, the arbiter
     - 3.83, 1.09, 0.44
   * - of which the clock (tree buffers and gates), timing repair buffers,
       hold buffers
     - 1.87, 1.06, 0.26
   * - Leakage, SRAMs included
     - 1.32
   * - Static drop, block's share, ``VDD`` and ``VSS`` (limit 3%)
     - 1.80% (12.6 mV), 1.07%

The standard cells take 7.48 mW at 1 GHz against 5.62 mW at 800 MHz (run
r10); 25% more clock accounts for most of it, and the rest is the repair
buffers and SLVT cells that the shorter period asked for. The SRAMs' figure
is the sign-off's estimate with 3.75 mW assumed for each, their 3 mW at
800 MHz scaled with the clock.

Release 1.3
-----------

Release 1.3 adds bit 5 of ``ERROR``, a dropped doorbell, to both grades by a
late change on their routed databases. Each grade's change is a level of its
own, ``coyote_txs_eco`` on release 1.1's 800 MHz layout and
``coyote_txs_1ghz_eco`` on release 1.2's 1 GHz layout. Both are the same cell,
``coyote_txs``, with the same outline, pins, pin order and layers, clocks,
modes, port budgets, SRAM row and supply straps as their grade, and ``make
GRADE=coyote_txs_eco views`` fails if the abstract differs from release
1.0's. The change keeps every placed cell and the clock and reset trees of
its grade, and adds about 500 cells. Its views are built into
``build/coyote_txs_eco/views`` and ``build/coyote_txs_1ghz_eco/views`` under
the grade's file names; take all of them together, from one level. The
figures below come from the whole sign-off runs r38 (800 MHz) and r37
(1 GHz).

For your software, the only change is the register map: ``ERROR`` (register
0x01) now has bits ``[5:0]``, and bit 5 is set for each doorbell that the core
takes without setting its QP's SQ tail (Coyote-TXS interface, section Global
registers). It is sticky and cleared by a write of 1, like bits 0 to 4. A
driver that reuses QPs reads it after a reuse and rings again when it is set
(interface, section QP control and queue state).

One scan chain of each level is one flop longer, because the new flop is a
scan flop stitched ahead of its nearest neighbour on the clock leaf of
``ERROR[4:0]``. A chain of an odd number of flops gives the complement of its
last flop at ``scan_out``, since the scan flops shift through ``QN``.

.. list-table:: Scan chains of the late changes, from the change's chain list and the scan shift simulation
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Chain that grew
     - Length
     - ``scan_out`` gives
   * - ``coyote_txs_eco``
     - 3 (``clk``)
     - 2,769
     - its complement
   * - ``coyote_txs_1ghz_eco``
     - 0 (``clk``)
     - 2,769
     - its complement

The other chains keep their grade's lengths: 2,768 on ``clk`` (2,769 on chain
6) and 218 on ``db_clk``.

The port timing of the views moved by a few picoseconds at most, as ``make
liberty-compare`` printed it against the grade's own views (release 1.1's at
800 MHz, release 1.2's at 1 GHz):

.. list-table:: Largest change of a port arc in each Liberty view, late change against its grade, in ps
   :header-rows: 1
   :widths: 28 36 36

   * - View
     - ``coyote_txs_eco``
     - ``coyote_txs_1ghz_eco``
   * - ``func`` at SS
     - +2.21 (``rst_n`` setup)
     - +2.74 (``elig_class`` max delay)
   * - ``func`` at TT
     - +2.32 (``rst_n`` setup)
     - +1.83 (``elig_class`` max delay)
   * - ``func`` at FF
     - +1.07 (``rst_n`` setup)
     - +1.23 (``elig_class`` max delay)
   * - ``shift`` at SS
     - +4.55 (``scan_en`` setup)
     - +2.74 (``elig_class`` max delay)
   * - ``shift`` at FF
     - +4.24 (``scan_en`` setup)
     - +1.23 (``elig_class`` max delay)

.. list-table:: Clock and power figures of the late changes beside their grades
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - 800 MHz change (r38)
     - Release 1.1 (r10)
     - 1 GHz change (r37)
     - Release 1.2 (r28)
   * - ``clk`` mean insertion delay at SS
     - 324.4 ps
     - 324.1 ps
     - 318.5 ps
     - 317.8 ps
   * - port skew at SS (limit)
     - 24.6 ps (62.5 ps)
     - 24.8 ps (62.5 ps)
     - 25.6 ps (50 ps)
     - 25.0 ps (50 ps)
   * - largest clock slew at TT (limit 60 ps)
     - 32.1 ps
     - 23.9 ps
     - 24.4 ps
     - 24.4 ps
   * - power on the workload at TT (estimate)
     - 48.31 mW
     - 48.3 mW
     - 60.54 mW
     - 60.5 mW
   * - of which the standard cells
     - 5.65 mW
     - 5.62 mW
     - 7.50 mW
     - 7.48 mW
   * - static drop, ``VDD`` (limit 3%)
     - 1.45%
     - 1.45%
     - 1.80%
     - 1.80%

The clock slew at 800 MHz rose on the leaf that took the new flop, whose
wires were routed again; it stays well inside its limit. Your tree's balance
at the block's clock pin is unchanged within a picosecond.

Release 1.4: compact derivative
-------------------------------

Release 1.4 adds ``coyote_txs_compact``, a derivative of the 800 MHz part for
a chip that gives each instance a smaller slot. It is the same cell,
``coyote_txs``, with the same ports, clocks, modes, port budgets and SRAMs,
laid out afresh in a smaller outline. Its views are built into
``build/coyote_txs_compact/views`` under the grades' file names; take all of
them together, and none from another level. The figures below come from run
r43, the whole sign-off of the derivative's routed layout.

Function. It is release 1.3's: the changed copy of the RTL, with bit 5 of
``ERROR`` for a dropped doorbell (section Release 1.3). Software written for
release 1.3 runs unchanged; software written for release 1.1 or 1.2 sees one
more sticky error bit.

Outline. The die is 238.194 x 125.280 um (29,841 um2, width over height
1.901), against 270.918 x 137.700 um for releases 1.1 to 1.3. The core sits
2.16 um inside every edge. The eight SRAMs stand flush with the south core
edge in the grades' order, with channels of 25.02 um. Coyote-TXS compact
derivative: floorplan gives the derivation.

Pins. Every pin keeps its name, direction, edge, layer pair and order from
release 1.1; only the spacing along each edge is new. ``make
GRADE=coyote_txs_compact views`` compares the abstract's pins with release
1.0's, which release 1.1 kept, by name, direction, layer, edge and order, and
its size and origin with the outline, and fails on any difference. The views'
``coyote_txs_pins.txt`` lists every pin's position.

.. list-table:: Pin positions of the compact derivative, from the die origin (run r43's views)
   :header-rows: 1
   :widths: 10 12 48 30

   * - Edge
     - Layers
     - Pins, in order, with their positions
     - Spacing (releases 1.1 to 1.3)
   * - west
     - M4, M6
     - ``clk`` at y 45.71, ``rst_n`` 46.80, ``db_clk`` 47.96, ``db_rst_n``
       49.04, ``db_valid`` 50.17, ``db_ready`` 51.28, ``db_data[0]`` to
       ``db_data[63]`` from 52.38 to 122.58 um
     - 1.114 um (1.291 um)
   * - south
     - M5, M7
     - ``evt_valid`` at x 2.46, ``evt_ready`` 3.09, ``evt_credit`` 3.66,
       ``evt_data[0]`` to ``evt_data[127]`` from 4.24 to 80.60,
       ``desc_valid`` 81.23, ``desc_ready`` 81.80, ``desc_data[0]`` to
       ``desc_data[255]`` from 82.45 to 235.74 um
     - 0.601 um (0.685 um)
   * - north
     - M5, M7
     - ``scan_en`` at x 92.08, ``scan_in[0..7]`` from 94.10 to 108.11,
       ``scan_out[0..7]`` from 110.10 to 124.09, ``elig_valid`` 126.10,
       ``elig_class[0..1]`` 128.08 to 130.13, ``elig_qp[0..7]`` 132.11 to
       146.13 um
     - 2.000 um (2.000 um)
   * - east
     -
     - none
     -

Supply. The power pins are the block's M9 straps, 21 per rail at a 10.8 um
pitch (the grades have 24), and your Pad-layer straps feed them at their
crossings as for the grades (section Power). The drop analysis assumed your
straps at the grades' alignment, 54 um apart, which on this die gives two
VDD and two VSS crossings per strap; other alignments were not analysed on
this outline.

Scan. Eight chains, seven on ``clk`` and one on ``db_clk``, as before, with
new lengths. Each ``clk`` chain also holds spare flops (section Spare cells
below), which shift like any other flop and capture 0. A chain of odd length
gives the complement of its last flop at ``scan_out``.

.. list-table:: Scan chains of the compact derivative, from the floorplan check and the scan shift simulation (run r43)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Chain
     - Clock
     - Length
     - Of which spare flops
     - ``scan_out`` gives
   * - 0
     - ``clk``
     - 2,774
     - 6
     - the last flop
   * - 1
     - ``clk``
     - 2,775
     - 7
     - its complement
   * - 2
     - ``clk``
     - 2,775
     - 5
     - its complement
   * - 3
     - ``clk``
     - 2,774
     - 4
     - the last flop
   * - 4
     - ``clk``
     - 2,775
     - 9
     - its complement
   * - 5
     - ``clk``
     - 2,775
     - 8
     - its complement
   * - 6
     - ``clk``
     - 2,775
     - 6
     - its complement
   * - 7
     - ``db_clk``
     - 218
     - 0
     - the last flop

Spare cells. 136 spare groups of nine gates with their own tie cells, and 45
spare scan flops, stand over the core, so that a later fix can be made in
metal alone (Coyote-TXS specification, section Spare cells). They change
nothing at the pins.

Port timing. The Liberty views are new. ``make GRADE=coyote_txs_compact
liberty-compare OLD_VIEWS=build/coyote_txs/views`` printed the largest
changes against release 1.1's views; at SS in ``func``, in ps, at an input
transition of 20 ps and a load of 5 fF:

.. list-table:: Setup and max-delay arcs that moved by more than 40 ps, ``func`` at SS, compact against release 1.1
   :header-rows: 1
   :widths: 30 30 20 20

   * - Port
     - Arc
     - Release 1.1
     - Compact
   * - ``desc_ready``
     - setup
     - 177.0
     - 58.3
   * - ``evt_credit``
     - max delay
     - 651.6
     - 567.7
   * - ``evt_ready``
     - max delay
     - 570.8
     - 514.6
   * - ``db_ready``
     - max delay
     - 227.6
     - 276.6
   * - ``db_valid``
     - setup
     - 208.3
     - 251.5
   * - ``evt_valid``
     - setup
     - 103.6
     - 146.9
   * - ``elig_valid``
     - max delay
     - 443.8
     - 485.2
   * - ``desc_data``
     - max delay
     - 631.3
     - 672.0

The largest change in each view is ``desc_ready``'s setup: -118.7 ps at SS,
-79.2 at TT and -57.0 at FF. Every port path meets its budget in the
block's sign-off (run r43: output setup +219.9 ps at SS), but your timing of
the paths to and from the block must be run again with these views.

.. list-table:: Clock and power figures of the compact derivative beside release 1.3 at 800 MHz
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Compact (r43)
     - 800 MHz change (r38)
   * - ``clk`` mean insertion delay at SS
     - 325.9 ps
     - 324.4 ps
   * - port skew at SS (limit 62.5 ps)
     - 33.6 ps
     - 24.6 ps
   * - largest clock slew at TT (limit 60 ps)
     - 24.8 ps
     - 32.1 ps
   * - power on the workload at TT (estimate)
     - 48.21 mW
     - 48.31 mW
   * - of which the standard cells
     - 5.69 mW
     - 5.65 mW
   * - static drop, ``VDD`` and ``VSS`` (limit 3%)
     - 1.58%, 0.90%
     - 1.45%, 0.85%

What the chip must change:

- The slot and the floorplan: the new outline, and the block's south edge
  still facing the transmit engine's north edge, its west edge toward the
  host interface and the clock sources.
- The wires to the block: the same pins in the same order on the same
  edges, at the new positions above; the south-edge bus pitch falls from
  0.685 to 0.601 um, and the west edge's from 1.291 to 1.114 um.
- The Pad-layer straps over the block: 21 M9 straps per rail to cross
  instead of 24; keep the straps 54 um apart at the grades' alignment, which
  the drop figure assumes.
- The scan: the new chain lengths and ``scan_out`` polarities above, in your
  test patterns.
- Timing: the new Liberty views, netlist and SPEF, and the port arcs above.
- Software: bit 5 of ``ERROR`` if the chip's software was written for
  release 1.1 or 1.2.

The clocks, modes, port budgets, resets, SRAM views, reset sequence and the
rules for the neighbours are unchanged, and the sections below hold for the
derivative too, with this section's figures in place of the grades'.

Release 1.5
-----------

Release 1.5 mends four behaviours of the function (listed at the top of these
notes) and lays out afresh every level that carries release 1.3's function:
``coyote_txs_eco`` (800 MHz) and ``coyote_txs_1ghz_eco`` (1 GHz), each with
its grade's outline, pins, pin order, layers, clocks, modes, port budgets,
SRAM row and supply straps, and ``coyote_txs_compact`` with release 1.4's
outline and pins. Nothing at the pins changes: the sign-off holds each
level's ports, pins and pin order to release 1.1's or 1.2's layout, and
``make views`` compares the abstracts as before. The frozen grades
``coyote_txs`` and ``coyote_txs_1ghz`` stay releases 1.1 and 1.2, without
the mends.

Release 1.6 lays the same three levels out again (next section), so take
every view of a level from its release 1.6 build, and none from an earlier
release.

What the chip must change: the Liberty views, netlist, SPEF and GDS of the
new layouts; the scan chains' lengths in your test patterns (a chain of odd
length gives the complement of its last flop at ``scan_out``); and, for
software, the four behaviours. A driver that wrote an enabled QP's R2T word
1 with the valid bit and a remaining length of 0 now sees the write rejected,
with bit 3 of the QP's ``error_flags`` and bit 1 of ``ERROR``.

Release 1.6
-----------

Release 1.6 changes the arbiter so that a QP streaming alone keeps one
descriptor in four cycles beside events within the budget (listed at the top
of these notes), and lays out afresh the three levels that carry release
1.5's function, with the same outlines, pins, pin order, layers, clocks,
modes, port budgets, SRAM rows and supply straps. The sign-off holds each
level's ports, pins and pin order to release 1.1's or 1.2's layout as
before. The frozen grades ``coyote_txs`` and ``coyote_txs_1ghz`` stay
releases 1.1 and 1.2, without the change.

The figures below come from the whole sign-off runs of run r51.

.. list-table:: Release 1.6's levels (run r51)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 800 MHz
     - 1 GHz
     - compact
   * - setup at SS, ``func`` and ``shift``
     - +67.9 ps, +979.0 ps
     - +3.9 ps, +667.3 ps
     - +43.2 ps, +964.0 ps
   * - hold at FF
     - +13.2 ps
     - +12.6 ps
     - +11.6 ps
   * - clock insertion at SS, port skew
     - 325 ps, 20.5 ps
     - 323 ps, 22.0 ps
     - 316 ps, 19.5 ps
   * - ``clk`` scan chains 0 to 6, ``db_clk`` chain 7
     - 2,770, 2,770, 2,770, 2,771, 2,770, 2,770, 2,771; 218
     - 2,770, 2,770, 2,770, 2,771, 2,770, 2,770, 2,771; 218
     - 2,776, 2,777, 2,777, 2,776, 2,777, 2,777, 2,777; 218
   * - power on the workload at TT (estimate)
     - 48.15 mW, standard cells 5.57
     - 60.44 mW
     - 48.11 mW, standard cells 5.58
   * - static drop, ``VDD`` (limit 3%)
     - 1.46%
     - 1.80%
     - 1.56%

What the chip must change: the Liberty views, netlist, SPEF and GDS of the
new layouts, and the scan chains' lengths in your test patterns. Nothing
changes for software.

Pins
----

Signals use M1 to M7 inside the block, and M8 and M9 carry its power alone.
Each edge's pins alternate between the edge's two layers in the order of the
pin-order file, west to east on the south and north edges and south to north
on the west edge. The LEF abstract gives every pin's shape and position.

.. list-table::
   :header-rows: 1
   :widths: 10 12 43 35

   * - Edge
     - Layers
     - Pins, in order
     - Span from the die origin (release 1.0, unchanged in 1.1)
   * - west
     - M4, M6
     - ``clk``, ``rst_n``, ``db_clk``, ``db_rst_n``, ``db_valid``,
       ``db_ready``, ``db_data[0]`` to ``db_data[63]``
     - y = 45.8 to 134.9 um, about 1.3 um apart, above the SRAM row
   * - south
     - M5, M7
     - event bus, then descriptor bus (next section)
     - x = 2.5 to 268.4 um, about 0.69 um apart
   * - north
     - M5, M7
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to
       ``scan_out[7]``, ``elig_valid``, ``elig_class``, ``elig_qp``
     - x = 108.4 to 162.4 um, about 2 um apart
   * - east
     -
     - none
     -

The abstract obstructs M1 to M9 over the whole outline except round each pin
shape, where the obstruction stands back by the layer's spacing, so your
router reaches every pin from outside the block and your signal routes go
around it. Over it the Pad layer carries your power straps (section Power).

South-edge pin order
~~~~~~~~~~~~~~~~~~~~

The south edge follows the transmit engine's own port list. The table gives
the transmit engine's north-edge pins, west to east, facing this block. The
receive-event path comes first and the descriptor path after it. The pin-order
file (``flow/coyote_txs/pin_order.txt``, delivered as
``coyote_txs_pin_order.txt``) carries the same order, and the floorplan places
the pins from it.

.. list-table::
   :header-rows: 1
   :widths: 15 40 20 25

   * - Position
     - Pin
     - Direction at Coyote-TXS
     - Path
   * - 1
     - ``evt_valid``
     - in
     - receive event
   * - 2
     - ``evt_ready``
     - out
     - receive event
   * - 3
     - ``evt_credit``
     - out
     - receive event
   * - 4 to 131
     - ``evt_data[0]`` to ``evt_data[127]``
     - in
     - receive event
   * - 132
     - ``desc_valid``
     - out
     - descriptor
   * - 133
     - ``desc_ready``
     - in
     - descriptor
   * - 134 to 389
     - ``desc_data[0]`` to ``desc_data[255]``
     - out
     - descriptor

Clocks
------

The block has two clocks, which you treat as asynchronous. Its one crossing,
the doorbell FIFO, is synchronized inside the block. Both clocks enter on the
west edge on M4 and drive their own trees, built and routed with the block.
The SRAM clock pins hang on the ``clk`` tree.

.. list-table::
   :header-rows: 1
   :widths: 12 18 15 15 40

   * - Clock
     - Pin position
     - Mode ``func``
     - Mode ``shift``
     - Registers
   * - ``clk``
     - y = 45.804 um
     - 800 MHz
     - 100 MHz
     - everything but the doorbell write side, and the SRAMs
   * - ``db_clk``
     - y = 48.396 um
     - 500 MHz
     - 100 MHz
     - doorbell FIFO storage, write pointer, ``db_ready``

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets below count from the mean clock arrival at the block's port
registers, so the mean insertion delay is the latency that you balance your
clock tree against. Port skew is the largest distance of a port register's
clock arrival from that mean. The figures count from the clock edge at the
input of the ``BUFx4_ASAP7_75t_L`` that the SDC takes as the driver of each
input, clocks included, so they hold that buffer's delay.

.. list-table:: Clock figures of run r10, sign-off extraction, both modes alike
   :header-rows: 1
   :widths: 34 33 33

   * - Clock and corner
     - Mean insertion delay
     - Port skew in ``func`` (limit)
   * - ``clk`` at SS
     - 324.1 ps
     - 21.9 ps (62.5 ps)
   * - ``clk`` at TT
     - 236.9 ps
     - 16.0 ps (62.5 ps)
   * - ``clk`` at FF
     - 187.6 ps
     - 13.3 ps (62.5 ps)
   * - ``db_clk`` at SS
     - 110.6 ps
     - 2.3 ps (100 ps)
   * - ``db_clk`` at TT
     - 80.8 ps
     - 1.6 ps (100 ps)
   * - ``db_clk`` at FF
     - 63.8 ps
     - 1.4 ps (100 ps)

In the flow's own final timing every ``clk`` register lies within -12.4 to
+26.0 ps of the mean at SS and -8.4 to +19.9 ps at FF, and every ``db_clk``
register within 2.3 ps. Release 1.0's means were 338.0 ps (``clk``) and
105.7 ps (``db_clk``) at SS, so you rebalance your tree at the block's ports
by the difference when you move from release 1.0 to 1.1.

Port budgets
~~~~~~~~~~~~

Each budget is the time left outside the block, counted from the mean clock
arrival at the port registers. A minimum delay of 0 means that an input must
not change, and an output's receiver must not need it held, before that mean
arrival. Both modes use 35 ps of setup and 8 ps of hold uncertainty, a 5% OCV
derate on cells and wires and 10% on the SRAMs. Every input is taken as driven
by a ``BUFx4_ASAP7_75t_L`` and every output as loaded with 5 fF. The SDC files
of both modes (``coyote_txs_func.sdc`` and ``coyote_txs_shift.sdc``) hold
these budgets, and the sign-off limits hold the block to them.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - ``func``, maximum and minimum
     - ``shift``, maximum and minimum
   * - ``evt_valid``, ``evt_data``, ``desc_ready``, ``rst_n`` (inputs)
     - ``clk``
     - 560 ps, 0
     - 4,000 ps, 0
   * - ``evt_ready``, ``evt_credit``, ``desc_valid``, ``desc_data``,
       ``elig_*`` (outputs)
     - ``clk``
     - 625 ps, 0
     - 4,000 ps, 0
   * - ``db_rst_n``, ``db_valid``, ``db_data`` (inputs), ``db_ready``
       (output)
     - ``db_clk``
     - 800 ps, 0
     - 4,000 ps, 0
   * - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 500 ps, 0
     - 4,000 ps, 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``db_clk``
     - 800 ps, 0
     - 4,000 ps, 0
   * - ``scan_en``
     - both
     - 500 ps on ``clk``, 800 ps on ``db_clk``, 0
     - 4,000 ps on each, 0

The ``scan_*`` budgets are 40% of the period of their clock. Inside the block
the doorbell FIFO's Gray pointers, reset handshake and storage words are
bounded by a maximum delay of 1,250 ps between the two clocks, and hold is not
checked across them. These exceptions are in both SDC files and find their
registers by instance name under ``u_doorbell_fifo``.

Scan
~~~~

In functional operation ``scan_en`` is held at 0. In ``shift`` both clocks run
at 100 MHz, and the eight chains run from ``scan_in`` to ``scan_out``. The
clock gates take ``scan_en`` as their test enable. The chains are stitched by
the layout, so their lengths can change with each layout. The scan shift
simulation of run r10's final netlist confirmed the lengths below.

.. list-table:: Scan chains of run r10
   :header-rows: 1
   :widths: 25 25 25 25

   * - Chain
     - Clock
     - Length
     - ``scan_out`` gives
   * - 0 to 5
     - ``clk``
     - 2,768
     - the last flop's value
   * - 6
     - ``clk``
     - 2,769
     - its complement
   * - 7
     - ``db_clk``
     - 218
     - the last flop's value

Resets
------

Both resets are synchronous and active low, and the block has no reset
synchronizer of its own. Each reset must therefore reach its pin from a
register on its own clock, within the input budget above, and both clocks must
run while a reset is low. ``db_clk`` may stop at other times, and the doorbells
that the port has taken still reach the core. Each domain can be reset alone
while the other runs. Coyote-TXS interface, section Resets, gives the exact
edges.

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 36

   * - Reset
     - Clears
     - Length
     - First transfer after it
   * - ``rst_n`` alone
     - context pipeline, queue state and QP enables, wait queue, arbiter,
       descriptor FIFO, R2T credits, global registers, and the doorbells in
       the doorbell FIFO
     - one ``clk`` edge that samples it low
     - Let R be the first ``clk`` edge that samples ``rst_n`` high.
       ``evt_ready`` rises at R, so the first event is taken at R+1.
       ``db_ready`` falls 3 ``db_clk`` edges after the first ``clk`` edge
       that samples the reset (at most 4) and rises 4 to 7 ``db_clk``
       edges after R (at most 10). No descriptor leaves until a QP is
       enabled and rung.
   * - ``db_rst_n`` alone
     - the write side of the doorbell FIFO. Doorbells accepted before the
       reset are still delivered.
     - one ``db_clk`` edge that samples it low
     - Let D be the first ``db_clk`` edge that samples ``db_rst_n`` high.
       ``db_ready`` rises 4 to 7 ``db_clk`` edges after D (at most 10), or 7
       edges after the core has taken the last earlier doorbell if that is
       later. The event and descriptor ports are not affected.
   * - both, at power-up
     - every register that a reset clears, from an unknown state
     - both low together for 8 ``db_clk`` cycles
     - ``evt_ready`` as after ``rst_n`` alone, ``db_ready`` once the
       doorbell FIFO's handshake completes

The two sides of the doorbell FIFO clear their pointers together through a
handshake across the clock boundary. At power-up neither side is in a known
state, so the resets must overlap long enough for the handshake to start from
both sides. Coyote-TXS interface asks for at least 4 ``db_clk`` cycles of
overlap. The four-state simulation of run r04's final netlist passes with 4
and with 8 cycles, and with 3 it leaves ``db_ready`` unknown after the
release, so 4 cycles has no margin at all. Run r10's final netlist passes
with 4. In simulation each crossing of
the handshake takes two or three edges, and a synchronizer that resolves late
in silicon adds one more to each crossing. Your reset controller must therefore
hold both resets low together for at least 8 ``db_clk`` cycles (16 ns at
500 MHz), which doubles the simulated minimum and costs nothing at power-up.

The receive engine's R2T credit count must be reset with ``rst_n``, and the
host enables and rings every QP again after a core reset, as the next section
states.

Rules for the neighbours
------------------------

The block relies on its neighbours for the rules below. Each is defined in
full in Coyote-TXS interface, in the section named.

The TCP receive engine:

- holds 16 R2T credits after each core reset of the block, spends one on each
  R2T event and gets one back in each cycle in which ``evt_credit`` is high
  (section R2T). Its count must be reset with the block's core reset.
- keeps R2Ts beyond its credits, in order, and sends other events past them.
  An R2T sent without a credit is dropped and sets bit 3 of ``ERROR``.
- coalesces ACKs so that ACK, R2T and configuration events together arrive at
  most once per four cycles while descriptors stream at full rate. More events
  are accepted, but they can lower the descriptor rate, to one in six cycles
  for one event every three cycles (Coyote-TXS specification, section Slots,
  builds and events).

The transmit engine can hold ``desc_ready`` low at any time. While the
descriptor FIFO is full, a configuration read waits until the transmit engine
takes one or two descriptors, and the events behind it wait with it
(Coyote-TXS interface, section Configuration). The throughput target covers minimum capsules at 200 Gb/s when
each capsule goes in a TCP segment of its own (Coyote-TXS specification, section
Throughput and traffic mix).

The host interface and the host software:

- give an absolute SQ tail in each doorbell, below ``sq_size``, and post no
  more commands than the SQ has free slots (section Doorbells).
- do not post to an SQ slot, or reuse its buffer, until that slot's previous
  command has completed (section Completion).
- write a QP's context and enable it before ringing its doorbell. After a core
  reset every QP is disabled and waiting doorbells are discarded, so you enable
  each QP and ring it again (section Resets).
- reuse a QP for a new connection by disabling it, rewriting its context,
  enabling it and then ringing its doorbell (section QP control and queue
  state).

Power
-----

The block's supply pins are its M9 straps, which run north to south over the
whole height. Your chip's power grid must join them from the Pad layer above
M9 as the table requires. The block's drop analysis feeds each rail at these
crossings.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - Block's M9 straps
     - 1.6 um wide, ``VDD`` centred at x = 15.56 + 10.8k um and ``VSS`` at
       x = 12.96 + 10.8k um from the block's origin, k = 0 to 23
   * - Your Pad-layer straps
     - east to west, at least 12 um wide, ``VDD`` and ``VSS`` alternating
       27 um apart, so that each rail has a strap every 54 um
   * - Joins
     - a V9 array at every crossing of a Pad strap over an M9 strap of its
       own rail
   * - Alignment in the block's analysis
     - ``VDD`` straps centred at y = 47.25 + 54k um and ``VSS`` at
       y = 20.25 + 54k um from the block's origin

The alignment in the analysis is the worst of eight alignments 6.75 um apart,
which cover the whole 54 um pitch, in trial runs of the analysis. Your straps
can therefore fall anywhere along the block's height.

The drop that the block's analysis reports is the block's share, from the
crossings to the cells. It is held to at most 3% of the supply on each rail,
and the measured share is in the table of sign-off figures below. The drop of
your Pad grid and bumps comes on top of it and is yours to budget, within the
chip's limit less the block's share. The block's power at the workload is in
the same table.

SRAM views
----------

The block holds eight ``fakeram_256x64`` macros in one row along its south
edge. The kit has a typical-only timing view of the macro, which serves every
corner with a derate of 10%. Every figure on a path that starts or ends at an
SRAM pin is therefore an estimate. No port path starts or ends at an SRAM, so
the port arcs of the Liberty views are not affected.

The kit has no layout of the macro either. The GDS merge leaves each of the
eight instances as an empty cell named ``fakeram_256x64``, so you must merge
the memory layouts into your chip's GDS. The block's DRC and LVS took the
macros as black boxes with their LEF pins. The SRAM power in the table of
sign-off figures is also an estimate, taken from the macro's Liberty and 3 mW
assumed for each macro.

Timing the block flat
---------------------

Hold sets the block's margin. The ECO stage repairs hold to 12 ps in the
flow's own timing, so that the block keeps room for the chip. At FF the hold
slack is the same in both modes, because hold does not depend on the period,
and the scan paths are timed in ``func`` as well (the case analysis on
``scan_en`` does not remove the hold check at a flop's scan input). The table
gives every class with an endpoint within 20 ps of failing, from ``make
hold-classes``.

.. list-table:: Hold endpoints at FF in run r10, both modes alike
   :header-rows: 1
   :widths: 24 34 10 10 22

   * - Class
     - Start and end
     - Within 15 ps
     - Within 20 ps
     - Worst
   * - scan shift
     - QN to SI of the next flop of a chain
     - 148
     - 6,763
     - +12.0 ps, ``u_context_pipe.p3_wdata[420]``
   * - SRAM inputs
     - pipeline write registers to ``wd_in`` and ``we_in``
     - 2
     - 5
     - +13.3 ps
   * - register to register
     - ingress to the pipeline, stage to stage
     - 4
     - 10
     - +13.9 ps
   * - input ports
     - ``db_rst_n``, ``evt_data`` and other inputs to their first registers
     - 0
     - 9
     - +16.5 ps, ``db_rst_n``
   * - synchronizers
     - first to second stage in the doorbell FIFO
     - 0
     - 4
     - +18.0 ps

No endpoint is within 10 ps. Nominally the launch and capture clocks of the
register paths lie within about 10 ps of each other, and the 5% derates on
the part of the clock path that launch and capture do not share take the
rest. The SRAM clock pins are not balanced with the registers. The port paths
get no common-path credit, because the SDC takes the launch as the mean
arrival at the port registers.

The sign-off command's notes on closing (section asap7, at 20,000 cells and
more) report flat timing on this kit reading hold 4 to 6 ps worse inside a
block than the block timed alone. A chip that times the block flat must keep
the following:

- the block's SDC of each mode on the instance, with its port budgets,
  uncertainties, derates and doorbell exceptions, the last with the instance
  path added to their register names
- the block's clock trees and netlist as delivered, with ``clk`` and
  ``db_clk`` driven at least as strongly as the ``BUFx4_ASAP7_75t_L`` that
  the block was timed with
- your launching and capturing registers at the block's ports balanced to
  the block's mean insertion delay. An outside register clocked earlier than
  that mean takes the difference off the hold margin at the block's inputs,
  where the scan inputs have the least. One clocked later takes it off the
  margin at the block's outputs.
- a flat hold check at FF in both modes, with the scan paths inside the
  block. The Liberty views carry hold arcs at the ports but not the paths
  inside, which set the count above.

Send a flat hold violation inside the block back to the block's team rather
than repairing it in place. A repair inside would leave the block's GDS, SPEF
and views out of step with its netlist.

Views
-----

``make views`` builds the hand-off views from the routed layout into
``build/coyote_txs/views``, then reads each back into the timer and fails on
any view that it cannot read. The Liberty views are written without the input
drivers of the SDC, which would count into every arc, so their insertion delay
is that from the pin. Your tool adds your own drivers.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Content and use
   * - GDS
     - ``coyote_txs.gds``
     - the routed layout with the standard cells merged and the SRAMs as
       empty cells, for your GDS merge
   * - LEF abstract
     - ``coyote_txs.lef``
     - outline, pins, ``VDD`` and ``VSS`` pins on M9, and obstructions on M1
       to M9 over the whole die except round each pin shape, cut back by the
       layer's spacing, for floorplanning and routing
   * - Liberty, ``func``
     - ``coyote_txs_func_ss.lib``, ``coyote_txs_func_tt.lib``,
       ``coyote_txs_func_ff.lib``
     - timing of the block at its pins at each corner, with the clock
       insertion delay as clock tree path arcs, each written with that
       corner alone loaded, for timing the chip with the block as one cell
   * - Liberty, ``shift``
     - ``coyote_txs_shift_ss.lib``, ``coyote_txs_shift_ff.lib``
     - the same in scan shift, for timing the chip's scan paths
   * - netlist
     - ``coyote_txs.v``
     - final Verilog netlist with scan chains and clock trees, without tap
       and filler cells, for flat timing and simulation
   * - SPEF
     - ``coyote_txs_rcmax.spef``, ``coyote_txs_rcmin.spef``
     - parasitics of the routed layout, for flat timing. The two are the same
       extraction, because the kit has one set of extraction rules.
   * - SDC
     - ``coyote_txs_func.sdc``, ``coyote_txs_shift.sdc``
     - clocks, port budgets, derates and exceptions of each mode as signed
       off. They count the port budgets from the clock's mean arrival at the
       registers with the sign-off's SDC helper (``/opt/signoff/sdc.tcl``),
       which your installation may not have.
   * - SDC, resolved
     - ``coyote_txs_func_ss.sdc``, ``coyote_txs_func_ff.sdc``,
       ``coyote_txs_shift_ss.sdc``, ``coyote_txs_shift_ff.sdc``
     - the same constraints as the timer resolved them on the final layout
       with that corner alone loaded, each port budget with the reference
       register that the sign-off picks at the corner, sourcing no helper,
       for timing the netlist with the SPEF
   * - pins
     - ``coyote_txs_pin_order.txt``, ``coyote_txs_pins.txt``
     - the pin order of each edge, and every pin's direction, edge, layer
       and centre as placed

Sign-off figures
----------------

.. list-table:: Figures of run r10, with release 1.0's (run r05) beside them
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Setup slack, ``func``, SS / TT / FF
     - +86.9 / +284.2 / +361.5 ps
     - +80.8 / +256.9 / +341.5 ps
   * - Setup slack, ``shift``, SS / TT / FF
     - +941.9 / +1,040.0 / +1,093.9 ps
     - +960.4 / +1,052.9 / +1,103.8 ps
   * - Hold slack, both modes, SS / TT / FF
     - +35.0 / +19.9 / +12.0 ps
     - +32.7 / +19.5 / +12.3 ps
   * - Largest clock slew at a register, TT (limit 60 ps)
     - 23.9 ps
     - 27.0 ps
   * - Power at the workload, TT
     - 48.3 mW
     - 50.1 mW
   * - of which the SRAMs (estimate), clock tree, leakage
     - 42.7 mW, 1.4 mW, 1.2 mW
     - 42.7 mW, 1.8 mW, 1.2 mW
   * - Standard cells alone
     - 5.62 mW
     - 7.35 mW
   * - Static drop, block's share, each rail (limit 3%)
     - 1.45% (10.2 mV) on ``VDD``, 0.85% on ``VSS``
     - 1.45% (10.2 mV) on ``VDD``, 0.86% on ``VSS``
