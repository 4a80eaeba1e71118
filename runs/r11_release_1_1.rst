r11 and r12 Release run and sign-off of release 1.1
===================================================

Release 1.1 is commit da0bd22. A fresh clone of it, beside the main checkout
so that the lock folder was in reach, with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--release``. A second fresh clone ran
CI with ``HOME`` unset at the same time.

A first release run, on commit 5e69da9, was stopped during its sign-off
because the scan-crossing fault of the project's own checks could not be
planted on release 1.1's layout (run r10), and was started again on commit
da0bd22, which fixes that script. Nothing of the first run is used here.

Release run
-----------

The run took 72 minutes. It rebuilt the layout to the same final DEF as run
r10 (identical bytes), and every sign-off figure equalled r10's. The sign-off
command passed every check but the mutant check, which at a release counts
the main bench alone:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 614 s
  PASS  power        4 of 4 items passed, 1287 s
  FAIL  mutants      1 of 2 items passed, 1659 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL coyote_txs (not signed off): 28 passed; failed: mutants

The views and the project's own checks then passed on the same build:

::

  check_views: PASS, 8 views read and all 18 files present
  compare_abstract: PASS, size, origin and all 489 pins equal to tests/cases/abstract_release_1_0.txt
  check_floorplan: PASS, all 16 items on build/coyote_txs/final.def
  check_netlists: PASS, no fakeram_256x128 in 36 of 36 netlists read (11 named up to views, 25 extra)
  SCAN SHIFT PASS: 8 chains
  RESET XCHECK PASS
  SIM FAULTS PASS: 7 runs as expected
  7 passed, 1 failed

The one failed step is the sign-off run, on the mutant check alone. The
survivors are those of run r10, and Coyote-TXS specification, section
Surviving mutants, gives the answer to each. Release 1.1 is therefore not
signed off at the release bars.

CI
--

::

  ci: equiv passed in 51 s
  ci: check-faults passed in 105 s
  ci: early passed in 351 s
  ci: function passed in 657 s
  ci: took 657 s
  7 passed, 0 failed

CI shared the machine with the release run, which lengthened its steps. The
netlist search of CI, after placement, read 47 netlists (5 named up to the
placement and 42 extra, most of them the synthesis steps), and the floorplan
check read a start of 49.67%.

Whole sign-off without the release bars
---------------------------------------

Run r12 ran the whole sign-off command, without ``--release``, on the same
build. It gave SIGNOFF PASS with 28 checks passed. Outside a release the
mutant check counted the extra bench as well, and with it caught 28 of the 30
mutants and 18 of the 20 in control logic. Its log and per-check times were
not kept in the repository. An earlier text of this record repeated the
release run's section under this heading.
