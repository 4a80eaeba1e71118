r04 Whole sign-off
==================

The whole sign-off command, every check in both modes (``func`` and
``shift``) at the SS, TT and FF corners, on the routed layout and GDS of run
r03, whose inputs commit 053c743 holds. The project's own checks ran beside it
on the same build: the floorplan check on the final DEF, the search for
256x128 SRAMs in every netlist, the scan shift and four-state reset
simulations of the final netlist, and their fault runs.

The first whole run passed every check but one. ``record`` could not compare
the run's figures, because ``runs/signoff.csv`` held no row yet:

::

  PASS  slack        36 of 36 items passed, 928 s
  PASS  lvs          7 of 7 items passed, 937 s
  PASS  gatesim      24 of 24 items passed, 1564 s
  PASS  drc          3 of 3 items passed, 1778 s
  PASS  mutants      2 of 2 items passed, 1843 s
  PASS  routing      6 of 6 items passed, 1909 s
  PASS  ir           2 of 2 items passed, 1928 s
  PASS  clocks       16 of 16 items passed, 2247 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for coyote_txs: run once with --record, and commit it
  SIGNOFF FAIL coyote_txs (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The run was therefore repeated with ``--record``, which writes
``runs/signoff.csv`` from its own figures. Its verdict is given at the end.

.. list-table:: Main figures of the first whole run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, ``func``, SS / TT / FF
     - +79.4 / +258.2 / +343.6 ps
   * - Setup WNS, ``shift``, SS / TT / FF
     - +960.2 / +1052.8 / +1103.7 ps
   * - Hold WNS, both modes, SS / TT / FF
     - +16.6 / +13.5 / +6.7 ps
   * - Clock latency at SS, skew, port skew, clock slew at TT
     - 337.7 ps, 33.0 ps, 18.7 ps, 24.9 ps
   * - Cells at synthesis, placed cells after routing
     - 89,271, 101,892
   * - Cell area, utilization after routing
     - 15,840 um2, 60.7%
   * - Die, core
     - 37,305 um2, 35,559 um2
   * - Power on the workload at TT (3 mW added per SRAM), leakage
     - 50.1 mW, 1.2 mW
   * - Static IR drop, worst rail
     - 1.52% (10.7 mV)
   * - Router and DRC violations
     - 0, 0 (69,806 markers of the kinds that stock blocks also show)
   * - Wire length, vias
     - 1.016 m, 1,240,813
   * - Coverage, lines and branches
     - 100%, 100%
   * - Mutants caught, all modules and control logic
     - 28 of 30 (93.3%), 17 of 20 (85%)
   * - Cycles per descriptor, event-to-eligible cycles
     - 4.00, 6

The project's own checks on the same build:

::

  check_floorplan: PASS, all 16 items on build/coyote_txs/final.def
  check_netlists: PASS, no fakeram_256x128 in 61 netlists
  SCAN SHIFT PASS: 8 chains
  RESET XCHECK PASS

Not judged here: the hold margin at FF is +6.7 ps, and a chip that times this
block flat may read a few picoseconds less. Figures for paths through the
SRAMs rest on their typical-only timing view with a 10% derate, so they are
estimates.
