r02 Depth 4 through placement
=============================

Synthesis, floorplan and placement of commit e656f42, which sets
``DESC_FIFO_DEPTH`` to 4, with 4 threads.

Synthesis gave 89,031 cells with 19,835 registers and 18,714.5 um2 including
the SRAMs (13,096.6 um2 of cells). Against r01 the depth saves 514 registers
but only 556 cells, so no depth from 4 to 7 comes near 50,000 cells.

The floorplan fixes a die of 270.918 x 137.700 um and a core of 266.60 x
133.38 um (35,559 um2, aspect 0.50) at 53.0% utilization. Spare width goes
into the four macro channels, which are 33.17 um wide, and the 0.16 um left at
the east end is blocked for placement.

After placement, with scan flops swapped in, eight chains stitched and 52
clock gates, the timing at the slow corner with 5% OCV, 10% on the SRAM view
and 35 ps of uncertainty is:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack
     - TNS
   * - ``clk``
     - +30.4 ps
     - 0
   * - ``db_clk``
     - +776.9 ps
     - 0
   * - Crossing bounds
     - +937.0 ps
     - 0

::

  timing: clk        worst slack     30.4 ps  TNS        0.0 ps  0 failing endpoints
  timing: db_clk     worst slack    776.9 ps  TNS        0.0 ps  0 failing endpoints
  cells: 96106, SLVT 2027 (2.1%, limit 28%)
  Design area 20939 um^2 59% utilization.

Both clocks meet the trial target of being within 5% of their periods with
positive slack, and the SLVT share is 2.1% against 28%. Hold was not repaired
at this stage: with ideal clocks the SRAM write-data inputs miss hold at the
fast corner by up to 13 ps, which is work for the clock tree stage.
