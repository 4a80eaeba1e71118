r15 Planned reset tree and SLVT buffers
=======================================

The second run of the 1 GHz grade, from the clock tree to the final stage,
with the two fixes that r14's reading asked for (commit b1ed320): the reset
built as a planned tree from its port buffer before the clock tree
(``flow/reset_tree.tcl``), and SLVT buffers and inverters for repair. Made with
``make GRADE=coyote_txs_1ghz final`` at 8 threads.

The tree took out 46 buffers and inverters below the port buffer and found 246
first cells of the reset: 102 that lead to a clock gate's enable within two
cells and 144 that lead to registers. It built 41 leaves under 4 column
buffers (two of the six bands had no first cell of the reset).

.. list-table:: Worst slack in ps (failing endpoints), setup at SS
   :header-rows: 1

   * - Class
     - Clock tree
     - Global routing
   * - reset to gate enables
     - -41.8 (120)
     - -28.5 (60)
   * - reset to registers
     - -23.5 (27)
     - +1.1 (0)
   * - P2 to P3
     - -7.5 (3)
     - -2.4 (4)
   * - other register paths
     - -26.6 (8)
     - +5.3 (0)
   * - input ports
     - -3.1 (1)
     - +17.8 (0)
   * - output ports
     - +31.4 (0)
     - +32.4 (0)
   * - all
     - -41.8 (159)
     - -28.5 (64)

Against r14 the gate enables gained 29.5 ps at global routing and the failing
gates fell from 312 to 60; the P2 to P3 class gained 29 ps. The SLVT share at
placement was 8.4% (6,815 of 81,176 cells). Within the 5% stop, the flow went
on: after detailed routing and extraction setup was +0.8 ps, and +1.9 ps after
one ECO round, with hold at +12.7 ps at FF.

Two faults were found on this layout
------------------------------------

1. Sign-off's ``parasitics`` check (``--only parasitics,slack,clocks,
   electrical,power,ir``) found 17 nets of the tree without parasitics: the
   tree had named each new net as its buffer, and a Verilog netlist cannot
   hold a cell and a net of one name, so the power and drop checks could not
   read the netlist either. The nets are now named ``<cell>_out``. The same
   run read setup at -1.6 ps on ``rst_n`` into an array group gate's enable.

2. Built again from the clock tree with the new names (r15b), the ECO stage
   read +26.3 ps after routing and +28.6 ps after its round, and the final
   stage, on the same database, -2.1 ps. The port budgets count from the
   register whose clock arrives nearest the mean, which the constraints pick
   when they are read. The stages read them before any wires, and with the
   wires in, that register's clock was up to 30 ps off the mean, by another
   amount in each session, so that every port and reset path moved with it.
   The sign-off's reading of r15b was -7.8 ps (12 endpoints, all reset to
   gate enables), with the clocks, electrical, parasitics, power (60.2 mW)
   and drop (VDD 1.81%, VSS 1.06%) checks passing.

The second fault is fixed in r16.
