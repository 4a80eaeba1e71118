r01 First synthesis
===================

Synthesis of the RTL at commit f68da75, with ``DESC_FIFO_DEPTH`` at the
planned 6, at the slow corner (SS, 0.63 V, 100 C) with LVT as the base flavour
and SLVT priced by its leakage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 89,587
   * - Registers
     - 20,349
   * - Area, cells and SRAMs
     - 18,903.8 um2
   * - Area of the eight SRAMs
     - 5,617.9 um2
   * - Clock estimate of synthesis
     - met with 2 ps to spare

The cell count is 1.8 times the 50,000-cell estimate of the requirements. Most
of the cells sit in the eligibility array, whose 256 vectors of 53 bits are
13,568 flops. Every one of them holds its value through a load multiplexer, every
ASAP7 flop with a scan twin has an inverted output only (so synthesis adds an
inverter per flop), and head, tail and credit are read through 256-way
multiplexers. The count stays under the locked ceiling of 100,000 cells.

Cell area is about 13,290 um2, well above the 3,900 um2 below which the macro
row stops fitting a 2:1 outline at 53% utilization, so the planned floorplan
holds with wider channels.

The latest path of the synthesis estimate runs from the P2 registers of the
context pipeline through the eligibility read port to the P3 request terms.

Decision: the descriptor FIFO depth, the one parameter meant to move the size,
is set to its smallest accepted value (run r02).
