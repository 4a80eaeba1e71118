r14 First layout of the 1 GHz grade
===================================

The first run of the 1 GHz grade: synthesis, floorplan, placement, clock tree
and global routing at a 1.0 ns core clock, with the 800 MHz grade's stage
scripts driven by the grade's own settings (``flow/coyote_txs_1ghz/``, the
constraints ``constraints/coyote_txs_1ghz_*.sdc``) and SLVT's price in
synthesis lowered from 0.04 to 0.01. It was made with ``make
GRADE=coyote_txs_1ghz route`` at 8 threads on the working tree that became
commit caae5cf (the grade's files, on the shared stage scripts of 082fe76). The flow
stopped before detailed routing, as its setting asks, because setup at global
routing missed by more than 5% of the period.

Release 1.1's layout read at 1 GHz
----------------------------------

Before the run, release 1.1's final layout (r13's build, its own SPEF) was
timed with the grade's functional constraints at SS, with the path classes
below. It confirms the plan's reading: the worst register path about 160 to
175 ps short, the event inputs about 120 ps short and the reset 90 to 105 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack
     - Failing endpoints
   * - other register paths (P3 write data into the descriptor FIFO)
     - -174.0 ps
     - 3,330
   * - P2 to P3
     - -159.0 ps
     - 65
   * - input ports
     - -123.2 ps
     - 8
   * - reset to gate enables
     - -105.7 ps
     - 175
   * - reset to registers
     - -87.4 ps
     - 457
   * - output ports
     - -66.3 ps
     - 12
   * - arbiter
     - -1.9 ps
     - 1

Cells and SLVT
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT
   * - synthesis (800 MHz grade: 74,380 and 1,549, 2.1%)
     - 74,629 and 8 SRAMs, 19,595 registers
     - 6,428 (8.6%)
   * - placement (taps and SRAMs aside)
     - 81,753
     - 3,636 (4.4%)

Synthesis estimated the 1.0 ns clock missed by 20 ps, on the path from the
``evt_credit`` register to its output. The floorplan's utilization was 49.8%.

Path classes
------------

Each class is the core clock's setup endpoints at SS whose worst path starts
and ends as named (``report_path_classes`` in ``flow/stages/report.tcl``).
Placement is timed on ideal clocks, the later stages on the built tree.

.. list-table:: Worst slack in ps (failing endpoints)
   :header-rows: 1

   * - Class
     - Endpoints
     - Placement
     - Clock tree
     - Global routing
   * - reset to gate enables
     - 352
     - +45.7 (0)
     - -77.8 (342)
     - -58.0 (312)
   * - reset to registers
     - 2,015
     - +15.0 (0)
     - -47.9 (214)
     - -32.1 (10)
   * - P2 to P3
     - 801
     - -47.7 (37)
     - -39.6 (20)
     - -31.3 (17)
   * - other register paths
     - 36,039
     - -81.7 (43)
     - -18.4 (6)
     - -9.5 (9)
   * - input ports
     - 248
     - +40.9 (0)
     - -15.2 (3)
     - +12.3 (0)
   * - output ports
     - 277
     - +87.2 (0)
     - +35.3 (0)
     - +11.5 (0)
   * - arbiter
     - 949
     - +80.8 (0)
     - +106.4 (0)
     - +60.5 (0)
   * - all, setup at SS
     -
     - -81.7 (80)
     - -77.8 (585)
     - -58.0 (348)

Hold at FF was +10.1 ps at global routing after repair. The tree's
registers arrived at 343.7 ps on the mean at SS, from -13.7 to +23.5 ps of it.
The SRAM read class has no endpoint whose worst path starts at a macro.

Reading
-------

The reset to the clock gates' enables is the one class that misses widely, at
nearly every gate (312 of 352 at global routing). Two causes were found in
the paths:

- The reset's distribution is a chain. Repair had buffered ``rst_n`` as a
  chain of seven or eight inverters and buffers, so that even the gates of the
  R2T wait queue, 32 um from the pin, were eight stages down and got the reset
  231 ps after the pin, where a gate has about 175 ps. Gates 160 to 280 um away
  took 280 to 330 ps.
- A gate's clock pin leads the mean register arrival. The array's group gates
  were clocked about 180 ps before their registers (the gate, two buffers, the
  QP gate and one or two buffers below it), and the gates' setup at SS was 42
  to 52 ps.

The input and output ports pass at global routing (+12.3 and +11.5 ps), so the
port registers are not moved to their pins in the next run. The register
classes miss by 10 to 31 ps on deep logic; repair had only LVT buffers and
inverters to give them.

Next run (r15): the reset distributed by a planned tree from its port buffer,
with the gates' enables nearest its root, and SLVT buffers and inverters for
repair.
