r27 Final layout of the 1 GHz grade
===================================

``make GRADE=coyote_txs_1ghz gds`` from synthesis at 8 threads on commit
7844fe0: r26's settings with the shift constraints' crossing bound at 1.0 ns.
The shift mode is timed beside the functional mode in every repair, so the
bound moved the repairs' choices, and the layout differs from r26's from the
clock tree on. This is the layout that the grade signs off (run r28); its
final DEF has MD5 89c0c935d54899174995ffbeac62d4fe.

Synthesis gave 74,871 cells (74,863 and 8 SRAMs, 19,595 registers), and
placement 81,454 cells with 7,628 in SLVT (9.4%, cap 28%).

.. list-table:: Setup at SS, worst slack in ps (failing endpoints)
   :header-rows: 1

   * - Class
     - Clock tree
     - Global routing
     - Final
   * - reset to gate enables
     - -29.6 (72)
     - -9.3 (9)
     - +7.0 (0)
   * - reset to registers
     -
     - +22.1 (0)
     - +22.8 (0)
   * - input ports
     -
     - -9.5 (3)
     - +13.9 (0)
   * - output ports
     -
     - +28.1 (0)
     - +61.5 (0)
   * - P2 to P3
     -
     - +8.1 (0)
     - +38.4 (0)
   * - other register paths
     -
     - +3.3 (0)
     - +14.0 (0)
   * - arbiter
     -
     - +59.2 (0)
     - +74.5 (0)
   * - all
     - -29.6 (79)
     - -9.5 (12)
     - +7.0 (0)

After detailed routing and extraction setup was +7.6 ps and hold +9.8 ps; the
ECO made two rounds (1,502 and 115 cells, mostly hold buffers) and ended at
setup +7.0 ps and hold +12.0 ps at FF. The tree's registers arrive at 319.3 ps
on the mean at SS, from -13.4 to +25.3 ps of it. The worst input path at
global routing was ``desc_ready`` into a descriptor FIFO entry gate's enable,
a gate enable like the reset's.

The flow's own drop analysis, on its default activity rather than the
workload, read 3.16% on VDD at SS (19.9 mV) and 1.86% on VSS, and reported
VDD as over the 3% limit; it does not stop the flow. The sign-off's analysis
on the workload is in run r28.
