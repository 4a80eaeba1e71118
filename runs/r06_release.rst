r06 Release 1.0
===============

The first release run of Coyote-TXS 1.0, commit 98f06a6: two fresh clones of that
commit, one for ``make signoff SIGNOFF_FLAGS=--release THREADS=4`` and one
for CI (``.ci/run``, with HOME unset). ``make signoff`` built the layout from
nothing, ran the whole sign-off with the release bars, built and read back
the views, and ran the project's own checks. Commit 98f06a6 differs from
commit 2ecec0b of run r05 only in run records and documents, and the release
clone rebuilt a final DEF identical to that of run r05.

The sign-off command, with the release bars:

::

  PASS  slack        36 of 36 items passed, 838 s
  PASS  mutants      2 of 2 items passed, 1166 s
  PASS  ir           2 of 2 items passed, 1961 s
  PASS  clocks       16 of 16 items passed, 2357 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles_per_descriptor=4 bench_event_to_eligible_cycles=6 synth_cells=89271
    die_area_um2=37305 core_area_um2=35559 cell_area_um2=15983 wire_length_um=1.0172e+06
    power_mw=50.081 period_ns=1.25 setup_slack_ns=0.080828 hold_slack_ns=0.012333
  SIGNOFF PASS coyote_txs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure equals that of run r05, which ``record`` compared against
``runs/signoff.csv``. ``lock`` found no locked originals to compare beside a
clone outside the project's own checkout, so it was not applicable. In the
checkout it passed on the same limits before run r05.

The project's own checks on the same build:

::

  check_views: PASS, 8 views read and all 14 files present
  check_floorplan: PASS, all 16 items on build/coyote_txs/final.def
  check_netlists: PASS, no fakeram_256x128 in 40 netlists
  SCAN SHIFT PASS: 8 chains
  RESET XCHECK PASS
  SIM FAULTS PASS: 7 runs as expected
  8 passed, 0 failed

CI on its own fresh clone:

::

  ci: place passed in 75 s
  ci: equiv passed in 61 s
  ci: check-faults passed in 131 s
  ci: function passed in 512 s
  ci: early passed in 472 s
  ci: took 547 s
  7 passed, 0 failed

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Synthesis, floorplan, placement
     - 20, 6 and 46 s
   * - Clock tree, routing, ECO
     - 333, 191 and 107 s
   * - Final reports and extraction, GDS
     - 68 and 25 s
   * - Sign-off command, every check with the release bars
     - 2,357 s
   * - Views with their read-back, and the project's own checks
     - about 1,100 s
   * - Whole ``make signoff``
     - 4,259 s (71 minutes)
   * - CI
     - 553 s, of which ``make ci`` took 547 s

The layout stages ran at 4 threads, and the peak memory of a stage was
6.7 GB (routing).

Not judged here: figures on paths through the SRAMs, the power and the drop
rest on the SRAMs' typical-only view with a 10% derate and 3 mW assumed for
each, so they are estimates.

CI passed on this clone but failed when the release landed, on a race between
CI's parallel steps that this clone had met without failing. Run r07 gives
the cause and the fix, and the release cut again.
