Coyote-TXS compact derivative: floorplan
========================================

Release 1.4 lays out a derivative of the 800 MHz part, the level
``coyote_txs_compact``, in an outline of at most 29,844 um2 with a width over
height of 1.9 to 2.1, for a chip that gives each instance a smaller slot. It
carries release 1.3's function (``ERROR`` bit 5), the 800 MHz grade's clocks,
modes, budgets, SRAMs, supply feed and scan, and spare cells for later
metal-only fixes. This document derives its floorplan from the measured
areas: the outline, the macro row and its channels, the eligibility array's
region, the placement density, the start bound, the pin spacing, the power
grid and the spare groups. The settings are in ``flow/coyote_txs_compact/``
(``config.tcl`` for the layout, ``targets.tcl`` for the floorplan check),
and none of them reaches the grades or their late changes.

Each figure names its run: the floorplan trials are run r42, the final
layout and its sign-off run r43 (records in ``runs/``).

.. image:: images/floorplan_compact.png
   :alt: Floorplan of coyote_txs_compact with the macro row, pins and power grid

Floorplan of ``coyote_txs_compact`` (``make GRADE=coyote_txs_compact
floorplan-picture``, run r43's floorplan): the eight SRAMs flush with the
south edge, the power grid over the core, the south and north pins, and the
west pins above the macro row.

Measured areas
--------------

The changed copy of the RTL, synthesized with the 800 MHz grade's script and
settings (run r43):

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Quantity
     - Value
     - Source
   * - Synthesized cells
     - 12,021.5 um2, 74,184 cells
     - floorplan stage
   * - SRAMs
     - 5,617.9 um2
     - 8 x 16.72 x 42 um
   * - Cells at the start of placement, after the scan swap and taps
     - 13,431.1 um2
     - global placement's movable area
   * - Standard cells at placement, spares and repair included
     - 14,137 um2
     - floorplan check on the placed DEF
   * - Standard cells after routing
     - 15,099 um2, 82,615 cells placed after routing
     - ``make unit-regions`` on the final DEF
   * - Eligibility array's registers and gates
     - 5,255 um2, 14,709 cells
     - ``make unit-regions``; the array's logic has generated names and
       is counted with the rest

Release 1.1, for comparison, held 17,662 um2 of cells and SRAMs at the
floorplan (49.67% of a 35,559 um2 core) and 14,923 um2 of standard cells after
routing.

Outline
-------

The die is 238.194 x 125.280 um, 29,841 um2, width over height 1.901. The core
sits 2.16 um inside every edge, as in the grades: 2.16 um is a whole number of
rows (8 x 0.27 um) and of M4 tracks (45 x 0.048 um), so that the SRAM pins of
a row flush with the core's south edge lie on M4 tracks. The core is then
4,331 sites by 448 rows, 233.874 x 120.960 um, 28,289 um2.

The derivation, for an aspect of 1.9:

- The height is at most sqrt(29,844 / 1.9) = 125.33 um, so the core is at
  most (125.33 - 4.32) / 0.27 = 448.2 rows: 448 rows, 120.96 um, and a die of
  125.28 um.
- The width is at most 29,844 / 125.28 = 238.22 um, so the core is at most
  233.90 / 0.054 = 4,331.5 sites: 4,331 sites, 233.874 um, and a die of
  238.194 um. One more site would make 29,848 um2.

At an aspect of 2.0 the same steps give 244.512 x 122.040 um (4,448 sites by
436 rows, 29,840 um2), which trial A tried. Aspect 1.9 was chosen over 2.0
because the macro row takes the same 43 um of height in both, so the shorter
die leaves 75.7 um of core above the row and the taller 79.0 um: 4% more
height for the standard cells, and a region above the row of about 3:1
instead of 3.2:1. Trials A and B (below) differ by that alone; B had slightly
fewer congested gcell edges (2,508 against 2,574) and kept its worst path
class within 3 ps of A's.

Macro row
---------

The row is the grades': eight ``fakeram_256x64`` flush with the south core
edge, west to east ``u_sram_r2t0``, ``u_sram_r2t1``, ``u_sram_conn0`` to
``u_sram_conn3``, ``u_sram_cmd0`` and ``u_sram_cmd1``, each 16.72 um wide and
42 um tall with a 1 um halo. Each pair turns its pin edge (M4, along one long
side) to a shared channel, and pairs stand back to back.

- Place: the south edge. Of the 487 signal pins, 389 are on the south edge,
  facing the transmit engine: the event inputs in the west part and the
  descriptor outputs in the east part (pin order of release 1.1). All eight
  SRAMs are read and written by the context pipeline, which also takes the
  events in and sends the descriptors out, so the SRAMs, the pipeline and the
  south pins share one band along the south edge, and the register array and
  the arbiter, which reach no pin, take the region above it. The derivative
  keeps release 1.1's order of the row, so that the connection SRAMs stay in
  the middle, between the event pins and the descriptor pins.
- Width: 8 x 16.72 um plus four channels of at least 14 um, the grades'
  minimum, is 189.76 um. The core is 233.874 um wide, so 44.11 um is left.
- Channels: the spare width is shared by the four channels alike, on the site
  grid: 14 + floor(11.03 / 0.054) x 0.054 = 25.02 um each. The 0.05 um left at
  the east end is blocked, since a row there would get no taps. Release 1.1's
  channels were about 33 um on its wider core.
- Height above the row: the row ends at 45.16 um with its halo, which leaves
  77.96 um of the core above it for the standard cells, beside the channels.

The channel width was not varied among the trials: with the row's width and
the core's fixed, a narrower channel only moves the spare width to the east
end, where it would be a strip of about 44 um beside ``u_sram_cmd1`` reached
by no SRAM pin.

Eligibility array region
------------------------

The eligibility array, 13,568 flops of queue state with their per-QP clock
gates, 256-way read multiplexers and write buses, is 37% of the standard-cell
area at placement and the densest logic. It is read and written by the
context pipeline beside the SRAMs and by the arbiter, and feeds no pin.

The array gets no fence. The region above the macro row is 233.87 x 77.96 um,
18,233 um2; the array's registers and gates alone (5,255 um2) at the placement
density of 0.64 need 8,210 um2, 45% of it, and with their multiplexer and
write-bus logic most of it. A fence that size would split the region between
the array and everything else, while the arbiter reads the array's state and
the pipeline writes it. Global placement at the chosen density spreads the array over
the whole region: in run r43's final layout the middle 90% of its registers
lie between x 30.1 and 227.9 um and y 29.6 and 120.6 um, centred at (138.9,
83.0) um, with the arbiter inside it at (142.7, 90.7) um and the pipeline
between it and the SRAMs at (97.4, 30.3) um (``make GRADE=coyote_txs_compact
unit-regions``).

Release 1.1 left its north-east corner nearly empty. The same report gives
the standard-cell area over the area of each of four columns by two rows of
tiles, north row first:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout, row of tiles
     - West
     - 
     - 
     - East
   * - Compact derivative, north (run r43)
     - 67.2%
     - 56.9%
     - 62.7%
     - 61.0%
   * - Compact derivative, south
     - 41.8%
     - 38.0%
     - 39.4%
     - 37.9%
   * - Release 1.1, north (final DEF of run r10, rebuilt in run r43)
     - 48.7%
     - 57.4%
     - 59.3%
     - 33.4%
   * - Release 1.1, south
     - 22.0%
     - 29.7%
     - 37.3%
     - 32.2%

The south row holds the SRAMs, whose area is not counted. The derivative's
north-east tile holds 61.0% against release 1.1's 33.4%.

Placement density and start bound
---------------------------------

Three utilization figures describe the start, each over the core of
28,289 um2 unless it says otherwise (run r43):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Counted
   * - Floorplan, before the scan swap
     - 62.35%
     - 12,021.5 um2 of synthesized cells and 5,617.9 um2 of SRAMs
   * - Start of placement, after the scan swap
     - 67.73%
     - 77,338 cells of the floorplan DEF (scan flops, taps) and the SRAMs
   * - The same, over the standard cells' free area
     - 60.9%
     - 13,431 um2 of movable cells in 22,060 um2 left free by the SRAMs,
       halos and blocked gaps
   * - Routed
     - 74%
     - 20,809 um2 of cells and SRAMs after routing, spares included

Placement density: the cells fill 60.9% of their free area at the start, so a
target density just above it, 0.64, lets global placement spread them over the
whole free area. At a density well above the fill (trials A and B, 0.70),
global placement put the array's registers west of the middle (centre at x 99
and 94 um) and the pipeline east of it (x 166 and 164 um), and about 2,500
gcell edges were over capacity, in vertical stripes above two SRAM pairs. At 0.64 (trial C) the array spread over the whole
width (centre at x 139 um, the middle 90% from x 30 to 228 um) with the
arbiter inside it and the pipeline under it beside the SRAMs, and 195 edges
were over. The density was derived, not swept: 0.64 leaves placement's repair
a few points above the start's fill of 0.609, and trial C is the only trial
at it.

Start bound, 64%: the floorplan figure at which the start's fill of the free
area would reach the placement density. The scan swap and taps multiply the
synthesized area by 13,431.1 / 12,021.5 = 1.117. At a fill of 0.64 the movable
cells are 0.64 x 22,060 = 14,118 um2, that is 12,636 um2 of synthesized cells,
and with the SRAMs (12,636 + 5,618) / 28,289 = 64.5% of the core. The floorplan
check holds the floorplan figure to at most 64%, which keeps the start's fill
below the density with a margin of 0.5 point, and reports it beside the
grades' 53%. The grades and their late changes keep their own check: release
1.0's die and core, and a start of at most 53%.

Pins
----

Every pin keeps its name, edge, layer pair and order from release 1.1, and
the spacing along an edge is the derivative's own
(``flow/stages/pins.tcl``): each edge's pins are spread evenly over the
edge's span, at most 2.0 um apart, alternating between the edge's two layers,
and centred on the span.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 28 16 20

   * - Edge
     - Pins
     - Layers
     - Span
     - Spacing
     - Release 1.1
   * - South
     - 389
     - M5, M7
     - the core's width, 233.874 um
     - 0.601 um
     - 0.685 um
   * - West
     - 70
     - M4, M6
     - above the macro row, 45.16 to 123.12 um
     - 1.114 um
     - 1.291 um
   * - North
     - 28
     - M5, M7
     - the core's width
     - 2.000 um
     - 2.000 um
   * - East
     - 0
     - 
     - 
     - 
     - 

On the south edge the pins of one layer are 1.202 um apart, 25 M5 tracks and
18 M7 tracks, so every pin has free tracks to either side. The south pin
order puts the event pins west of x 81.23 um and the descriptor pins east of
it, and the floorplan check holds that. The views' pin comparison
(``make GRADE=coyote_txs_compact views``) holds every pin's name, direction,
layer, edge and order to release 1.0's abstract, which release 1.1 kept, and
the abstract's size to the outline.

Power grid
----------

The grid is the grades' (Coyote-TXS specification, section Power grid): M1
and M2 rails, straps on M5 and M6 at a 5.4 um pitch and on M7, M8 and M9 at
10.8 um, with the block's supply pins on its M9 straps. The pitch is kept
because the drop limit (3% per rail), the SRAMs' power (3 mW each) and the
standard cells' power density are the grades', and the drop of a strap grid
depends on the current per unit area and the pitch, not on the die's size.
The 238.194 um die has 21 M9 straps per rail (the grades 24) and 126 M9 pin
shapes.

The supply feed is the chip's Pad-layer straps, VDD and VSS alternating at a
54 um pitch, crossing the M9 straps (Coyote-TXS specification, section Supply
feed), with the grades' alignment: on the 125.28 um die two VDD rows (47.25
and 101.25 um) and two VSS rows (20.25 and 74.25 um). The sign-off's drop
analysis feeds those crossings (``flow/write_feed.py --die-height 125.28
--straps 21``). Of the eight alignments that the grades were analysed at, this
is the one that gave their largest drop; the other seven were not tried on
this outline.

Spare groups
------------

A spare group is two each of NAND2, NOR2 and inverters, one AOI22, one OAI22
and one buffer, with every input tied through the group's own tie-low and
tie-high cells, 11 cells and 0.89 um2. A spare flop is one
``SDFHx1_ASAP7_75t_L``, the kit's scan flop type that the scan swap uses
(Coyote-TXS specification, section Spare cells).

- Grid: 20 columns by 10 rows of points over the core, 11.69 um by 12.10 um
  apart, so a cell in open rows is at most half a diagonal, 8.4 um, from a
  point. A point inside an SRAM or its halo gets no group: 64 of the 200 are
  left out, and 136 groups remain. Where a point beside an SRAM is left out,
  the nearest group is at most about a pitch and a half-pitch away, 13 um,
  under the 20 um limit.
- Area: 136 groups (121.0 um2) and 45 flops (16.4 um2) are 137.4 um2, 0.97% of the 14,137 um2 of
  standard cells at placement and 0.91% of the 15,099 um2 after routing, the
  1% that the plan asks for.
- Flops: one in every third group along a slanted lattice over the grid
  (``spare_flop_lattice``), 45 flops, within 40 to 60. Each costs a clock
  sink; 45 keep the standard cells' power under release 1.3's bar (design
  review finding 1.4-4). Over four columns by two bands above the macro row
  they fall 6, 6, 7, 6 in the south band and 5, 5, 5, 5 in the north.
- When: right after global placement, ahead of the scan swap's stitching, so
  that placement's legalizer moves the other cells around them, the tree
  builder takes each spare flop as a sink, and the stitching puts each spare
  flop into the nearest ``clk`` chain behind its nearest flop. The groups are
  fixed; the gates and ties are dont-touch, the flops are not.

Measured (run r43, floorplan check on the final DEF): 136 groups, 45 flops,
137.4 um2, no cell farther than 11.81 um from a group, spare flops per clk
chain 6, 7, 5, 4, 9, 8 and 6.

Floorplan trials
----------------

Three floorplans inside the capped outline were taken to global routing and
judged there (run r42): by overflow, by the gcell edges over the router's
adjusted capacity, by the congestion map, by the worst slack of each path
class and by the layout picture. A trial would go on to detailed routing only
with no overflow and setup at SS no worse than -20 ps after global routing's
repair.

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 14 14

   * - Trial
     - Floorplan
     - Setup at SS after global routing
     - Hold at FF
     - Gcell edges over capacity
     - Overflow
   * - A
     - 244.512 x 122.040 um (2.00), channels 26.58 um, density 0.70
     - +49.8 ps
     - +10.1 ps
     - 2,574 (2,641 tracks)
     - none
   * - B
     - 238.194 x 125.280 um (1.90), channels 25.02 um, density 0.70
     - +46.9 ps
     - +10.1 ps
     - 2,508 (2,605 tracks)
     - none
   * - C (chosen)
     - B's outline and row, density 0.64
     - +59.6 ps
     - +10.0 ps
     - 195 (195 tracks)
     - none

All three met the entry bar. A and B crowd the routing into vertical stripes
above one SRAM pair each (A over ``u_sram_conn1`` and ``u_sram_conn2``, B over
``u_sram_r2t1`` and ``u_sram_conn0``), up to four tracks over; C spreads the array and leaves a short line of gcells, one track over
each, along the pin edge of ``u_sram_conn2``, where its pins and the south
edge's pins share the channel to ``u_sram_conn3``. C was
taken on: it has the fewest congested edges by a factor of 13, the best setup
and an even fill.

.. image:: images/trial_a_compact_congestion.png
   :alt: Congestion after global routing, trial A

.. image:: images/trial_c_compact_congestion.png
   :alt: Congestion after global routing, trial C

Congestion after global routing of trials A (top) and C (bottom), run r42
(``make GRADE=coyote_txs_compact FLOOR_TRIAL=a congestion-map``); trial B's
map and the three layout pictures are beside them in ``doc/images``.

Worst slack by path class after global routing's repair, in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - A
     - B
     - C
   * - P2 to P3
     - +49.8
     - +46.9
     - +59.6
   * - other registers
     - +57.3
     - +74.9
     - +62.6
   * - reset to gate enables
     - +79.3
     - +101.3
     - +68.7
   * - input ports
     - +75.9
     - +65.3
     - +108.3
   * - output ports
     - +166.5
     - +150.0
     - +105.2
   * - reset to registers
     - +192.9
     - +175.9
     - +122.7
   * - arbiter
     - +146.0
     - +181.8
     - +204.1

Routed
------

.. image:: images/layout_compact.png
   :alt: Routed layout of coyote_txs_compact

Routed layout of ``coyote_txs_compact``, run r43 (``make
GRADE=coyote_txs_compact picture``), supply wires hidden.

Trial C's settings, laid out through the clock tree, routing and the grade's
repair rounds (run r43): setup +86.3 ps at SS, hold +12.1 ps at FF, scan shift
+966.9 ps, no router violation, no antenna violation, 74% of the core. The
worst class is still the pipeline's P2 to P3 and its record write data
(+86.3 to +88.8 ps); the congestion map after global routing of the layout
itself is ``doc/images/global_route_compact_congestion.png``, equal to trial
C's.

Release 1.6 keeps this floorplan and adds two settings to the layout for
power (Coyote-TXS specification, section Release 1.6; run r50). The clock
tree's leaf clusters take up to 30 sinks within 60 um, which builds fewer
buffers above the leaves, and the ECO's first round sizes cells down for
power on the extracted wires while keeping 40 ps of setup slack.
