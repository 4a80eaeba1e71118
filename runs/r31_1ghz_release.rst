r31 Release run of the 1 GHz grade
==================================

On a fresh clone of commit e9af1d6 beside the main checkout, with ``build/``
linked to an empty folder: ``make signoff SIGNOFF_GRADES=coyote_txs_1ghz
SIGNOFF_FLAGS=--release``, and beside it ``make gds`` of the 800 MHz grade.
The grade's steps ran at its own 8 threads. It took 36 minutes.

- The 800 MHz grade's final DEF equalled release 1.1's byte for byte (MD5
  b3df04757511d4cdfda0a1633e287b39).
- The 1 GHz grade's final DEF equalled run r27's byte for byte (MD5
  89c0c935d54899174995ffbeac62d4fe).
- The sign-off command at the release bars: SIGNOFF PASS, 29 checks passed
  and 5 not applicable (frozen, antenna, rebuilt, levels, faults). ``record``
  passed 17 of 17 items: every figure equal to ``runs/signoff.csv``, which
  was not rewritten. Setup +10.1 ps and hold +11.8 ps, 60.5 mW; the bench ran
  18.3 s of RTL simulation.
- The project's own checks, 8 of 8 steps passed on the same build:

  - GDS merge and the sign-off run above;
  - views: 8 views read back and all 18 files present; the abstract's size,
    origin and all 489 pins equal to release 1.0's;
  - floorplan check on the final DEF: all 16 items, 8 chains with 19,595 of
    19,595 scan flops, SLVT 8,889 of 90,091 cells (9.9%, limit 28%);
  - netlist search: no ``fakeram_256x128`` in 36 of 36 netlists;
  - scan shift simulation of the final netlist: 8 chains;
  - four-state reset simulation: passed;
  - the simulations' fault runs: 7 of 7 failed as they should.
