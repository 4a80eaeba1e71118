r07 CI race, view fixes and the release of 1.0
==============================================

CI failed on the landing of release 1.0 as first cut (commit 98f06a6 with
later records, run r06): the equivalence step found no synthesis stages,
597 s in. The cause was in the build, not the design, and the fix touches no
stage of the layout. This run records the cause and the fix, two fixes to the
hand-off views made before the release was cut again, a proof that replaces a
reading of the RTL among the mutant proofs, and the release run of the new
release commit a02b2a3.

CI failure
----------

From the CI log of the failed landing:

::

  ci: equiv: cp -r build/coyote_txs/stages /check/work/main/build/coyote_txs/equiv/in/stages
  ci: equiv: cp: cannot stat 'build/coyote_txs/stages': No such file or directory
  ci: equiv failed in 3 s
  ci: check-floorplan passed in 42 s
  6 passed, 1 failed

After placement, CI starts three chains side by side, and the first step of
each (``check-floorplan``, ``equiv``, ``early``) is a make whose target
depends on placement. Each make recomputed every stage signature through the
same temporary file, ``STAGE.sig.new``. One make could compare another's
half-written hash, take the synthesis as changed and synthesize again, and
the synthesis step starts by removing the stages that the equivalence check
copies. The CI clone of run r06 had met the same race without failing: its
``check-floorplan`` log holds ``mv: cannot stat
'build/coyote_txs/place.sig.new'`` and ``make: place.sig changed``.

Five rounds of three parallel ``make place`` on an up-to-date build showed it
here. With the old signature rule they printed 9 ``mv: cannot stat`` errors,
took ``synth.sig`` as changed once and ``floorplan.sig`` 9 times, reran the
floorplan 6 times and failed 2 makes. Commit a7ab592 gives each make a
temporary file of its own and moves it into place only when the hash
changed. The same five rounds then printed nothing and reran no stage.

CI on a fresh clone of a7ab592, with HOME unset:

::

  ci: place passed in 84 s
  ci: equiv passed in 74 s
  ci: check-faults passed in 146 s
  ci: function passed in 528 s
  ci: early passed in 483 s
  ci: took 567 s
  7 passed, 0 failed

Hand-off views
--------------

Commit b4e14ca changes two views:

- The abstract blocked M1 to M9 over the whole die, pins included, which
  leaves a router that honours obstructions no way onto a pin. Each pin
  layer's obstruction is now the die less the pin shapes grown by the layer's
  spacing: 37 rectangles on M4 and M6, 417 on M5, 415 on M7 and 49 on M9. The
  read-back fails on a pin under an obstruction of its own layer, and
  ``make view-faults`` shows it failing on the whole-die form (2 pins, the
  supplies, under the planted M9 rectangle).
- The signed-off SDCs count the port budgets with the sign-off's helper
  script, which a chip's installation may not have. ``make views`` now also
  writes each mode's constraints as OpenSTA resolves them on the final
  netlist and SPEF, at SS and at FF with that corner alone loaded. The
  router's timer resolved them with another reference register, whose
  clock arrives 1.15 ps earlier at ``scan_in[5]``'s budget, so OpenROAD
  writes these files.

The netlist read-back now times against the resolved SDCs, with the same
slacks as against the signed-off ones:

.. list-table::
   :header-rows: 1

   * - Read-back
     - Signed-off SDC (r05)
     - Router-resolved SDC
     - OpenSTA-resolved SDC
   * - SS setup
     - +67.4 ps
     - +67.4 ps
     - +67.4 ps
   * - SS hold
     - +35.0 ps
     - +34.1 ps
     - +35.0 ps
   * - FF setup
     - +340.8 ps
     - not read
     - +340.8 ps
   * - FF hold
     - +12.5 ps
     - not read
     - +12.5 ps

Mutant proof of the completion check
------------------------------------

The proof for the mutant that drops the completion check beside an enable or
disable update had two steps joined by a reading of one line of the event
ingress RTL. Its first step is now a proof on the whole block:
``completion_valid`` and an enable or disable update never reach the array
together, with the array, the arbiter, the doorbell FIFO and the SRAMs cut
out and their outputs free in every cycle. With only the doorbell FIFO and
the SRAMs cut out (16,617 registers left), the prover had no answer after
20 minutes and was stopped; with the array and the arbiter cut out as well
(1,868 registers) it proved the step in 72 s. ``make mutant-proofs`` on
commit 98d1e6f proved all four survivors again in 21 minutes, and each fault
patch failed as it must:

::

  PASS eligibility_group_write_open
  PASS arbiter_done_match_without_valid
    u_arrival_check.passed low after every input sequence from the zero state (i/o = 781/ 1 lat = 1868 and = 21807 lev = 55, 72 s)
  PASS eligibility_arrival_beside_control
  PASS descriptor_output_gate_without_reset
  4 proved, 0 failed
  FAIL arbiter_pace_four_cycles
  FAIL descriptor_output_from_store
    u_arrival_check.passed low fails in frame 5 from the zero state
  FAIL pipe_hold_without_p3

Release run
-----------

Release 1.0 is cut again at commit a02b2a3, which holds the signature fix and
the view fixes. It differs from commit 2ecec0b of run r05 in the build rules,
the view scripts, the read-back and documents, but in no input of a layout
stage. On two fresh clones of a02b2a3, one ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=4`` and the other CI (``.ci/run`` with HOME
unset), one after the other. ``make signoff`` built the layout from nothing
to a final DEF identical to that of run r05, and passed every step:

::

  PASS  slack        36 of 36 items passed, 689 s
  PASS  mutants      2 of 2 items passed, 1568 s
  PASS  ir           2 of 2 items passed, 1649 s
  PASS  clocks       16 of 16 items passed, 2089 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles_per_descriptor=4 bench_event_to_eligible_cycles=6 synth_cells=89271
    die_area_um2=37305 core_area_um2=35559 cell_area_um2=15983 wire_length_um=1.0172e+06
    power_mw=50.081 period_ns=1.25 setup_slack_ns=0.080828 hold_slack_ns=0.012333
  SIGNOFF PASS coyote_txs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  views: obstruction on M9 cut round 144 pin shapes, 49 rectangles
  check_views: PASS, 8 views read and all 18 files present
  check_floorplan: PASS, all 16 items on build/coyote_txs/final.def
  check_netlists: PASS, no fakeram_256x128 in 40 netlists
  SCAN SHIFT PASS: 8 chains
  RESET XCHECK PASS
  SIM FAULTS PASS: 7 runs as expected
  8 passed, 0 failed

``record`` compared every figure with ``runs/signoff.csv`` of run r05 and
found them equal. ``lock`` was not applicable in a clone outside the
project's own checkout, which has no locked originals beside it; it passed in
the checkout on the same limits before run r05.

CI on its own fresh clone:

::

  ci: place passed in 81 s
  ci: equiv passed in 60 s
  ci: check-faults passed in 128 s
  ci: function passed in 530 s
  ci: early passed in 478 s
  ci: took 560 s
  7 passed, 0 failed

Only the placement step's log reports changed signatures, as a fresh build
must, and no log holds ``mv: cannot stat``.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Synthesis, floorplan, placement
     - 20, 6 and 36 s
   * - Clock tree, routing, ECO
     - 281, 195 and 108 s
   * - Final reports and extraction, GDS
     - 55 and 16 s
   * - Sign-off command, every check with the release bars
     - 2,090 s
   * - Views with their read-back, and the project's own checks
     - about 1,370 s
   * - Whole ``make signoff``
     - 4,182 s (70 minutes)
   * - CI
     - 567 s, of which ``make ci`` took 560 s

The layout stages ran at 4 threads, and the peak memory of a stage was
6.7 GB (routing).

Not judged here: figures on paths through the SRAMs, the power and the drop
rest on the SRAMs' typical-only view with a 10% derate and 3 mW assumed for
each, so they are estimates. No chip-level router was run against the new
abstract; its read-back checks that no pin lies under an obstruction.
