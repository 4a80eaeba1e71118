r13 Release 1.1 at the release bars
===================================

Release 1.1 is now commit f03b23d. Its RTL, constraints and layout scripts
are those of commit da0bd22 (runs r11 and r12). The main bench gained ten
directed runs on the queue state, the request rules and the idle latency
(Coyote-TXS specification, section Testbench), the extra bench that first
held them was removed, and the proof of control survivor 105 was decided in
two steps. This record holds the function checks by the main bench alone, the
runs that show each new run failing on its fault, the proofs, the release run
and CI.

The bench against release 1.0
-----------------------------

``git diff a02b2a3 -- tb/txs_tb.sv`` adds 1,041 lines and removes none. The
lines added outside the new runs' own tasks are the dispatch that starts
them: the ``+then`` plusarg and its read, a case arm that starts a new run
named by ``+test``, and the call of ``run_then`` before ``finish_run``. The
ten runs are chained behind release 1.0's runs in ``design.json``, which keeps
twelve entries.

Function checks by the main bench alone
---------------------------------------

The sign-off command's lock, design, bench, coverage and mutant checks ran on
the main checkout before commits 7b9465f to 326903d, with the changes that
they then committed, so its RTL, bench and sign-off configuration equalled
f03b23d's. The run had no ``--release``, which ``--only`` can't be combined
with, but with the extra bench removed from the configuration the main bench
is the only bench that the checks count:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 8 s
  PASS  bench        16 of 16 items passed, 187 s
  PASS  coverage     3 of 3 items passed, 193 s
  PASS  mutants      2 of 2 items passed, 881 s
          note: survivor 20 (all): rtl/txs_arbiter.sv:84: '~rst_n' stuck at 1 in 'changed | ~rst_n', ...
          note: survivor 22 (all): rtl/txs_arbiter.sv:352: u_arbiter.flight_valid[0] stuck at 1 in 'build_done & flight_valid[e]', ...
          note: survivor 94 (control): rtl/txs_eligibility.sv:145: 'update_on_arrival & update_control' stuck at 0, ...
          note: survivor 105 (control): rtl/txs_eligibility.sv:271: '~disable_hit' stuck at 1 in 'doorbell_hit[Q] & enable & ~disable_hit', ...

  mutants all:     93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
  mutants control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
  coverage:        lines 100 % (641 of 641), branches 100 % (252 of 252)
  bench:           12 of 12 entries pass, RTL simulation 26.4 s (limit 40 s)

``make bench`` then ran the twelve entries in the project's simulator, where
all passed, in 13 s.

The draw is release 1.1's of runs r10 and r11, since the RTL did not change.
Of the survivors of release 1.0's bench, 17, 20, 22, 28 and 29 in the full
draw and 94, 101 and 105 in control logic, four are now caught, and the
command's table of mutants names the entry that caught each:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - No.
     - Mutant
     - Caught by the entry
   * - 17
     - QP 54's ``credit_nonzero`` with bit 14 of the credit stuck at 1
     - ``+test=class_weights +then=zero_credit_rate``
   * - 28
     - bit 11 of QP 105's SQ head stuck at 0
     - ``+test=wrap +then=large_sq_wrap``
   * - 29
     - bit 7 of a sum term of ``next_covers_length`` stuck at 1
     - ``+test=r2t +then=next_burst_window``
   * - 101 (control)
     - the credit term of ``total_nonzero`` inverted
     - ``+test=ordering +then=credit_merge,doorbell_merge,completion_beside_update``

Each of these entries' first runs is a run of release 1.0's bench, which let
the mutant survive in run r11, so the added run is the one that failed on it.
Survivors 20 and 22 change no output and 94 and 105 none that a port shows
(section Proofs below, and Coyote-TXS specification, section Surviving
mutants).

Each new run on a planted fault
-------------------------------

``make bench-faults`` planted each of ten RTL faults in its own copy of the
RTL and ran the run that targets it alone, after a baseline of each run on
the unpatched RTL. Four faults stand for the survivors 17, 28, 29 and 101,
and six for the cases of the release 1.1 review:

::

  CAUGHT request_stored_on_doorbell by txs_tb +test=doorbell_alone: [612] CHECK FAILED: QP 5 doorbell for slot 0: QP 5 sent 0 of 1 descriptors within 400 cycles
  CAUGHT request_stored_on_completion by txs_tb +test=completion_alone: [738] CHECK FAILED: QP 9 completion for slot 1: QP 9 sent 0 of 1 descriptors within 400 cycles
  CAUGHT credit_select_shared by txs_tb +test=credit_merge: [2274] MODEL MISMATCH: read of QP 3 target 8: expected 0004000200010001 observed 0002000200010001
  CAUGHT doorbell_tail_cleared_beside_build by txs_tb +test=doorbell_merge: [1296] CHECK FAILED: ACK at step 5, doorbell at step 12: QP 9 sent 0 of 2 descriptors within 400 cycles
  CAUGHT enable_takes_doorbell_tail by txs_tb +test=doorbell_beside_enable: [1858] MODEL MISMATCH: descriptor for QP 200 that cannot send this class (QP disabled)
  CAUGHT request_sampled_late by txs_tb +test=idle_latency: [269] CHECK FAILED: QP 1 ACK opening a capsule: descriptor at edge 13, expected edge 12
  CAUGHT credit_never_zero_on_qp54 by txs_tb +test=zero_credit_rate: [4753] MODEL MISMATCH: read of QP 54 target 8: expected 0000000500000001 observed 0000000500000005
  CAUGHT sq_head_bit_11_stuck_on_qp105 by txs_tb +test=large_sq_wrap: [65815] MODEL MISMATCH: descriptor mismatch on QP 105 (expected/observed): command 2048/0
  CAUGHT next_burst_compare_bit_stuck by txs_tb +test=next_burst_window: [7218] CHECK FAILED: 926 descriptors over 3714 cycles beside the stream, below one every four cycles
  CAUGHT completion_credit_test_inverted by txs_tb +test=completion_beside_update: [316] CHECK FAILED: credit 2, completion of 0 at offset 2: 0 trace entries, ...

  bench faults: baseline of 10 runs, 0 failed
  bench faults: 10 faults, 10 caught, 0 missed, in 12 s
  BENCH FAULTS PASS

Lines are shortened after their first failure. The script was then seen to
fail on a bad input: with the patch of ``request_stored_on_doorbell``
replaced by one that only swaps the operands of the same compare, its run
passed, and the script reported ``10 faults, 9 caught, 1 missed`` and
``BENCH FAULTS FAIL``, exit 1.

The fault ``request_sampled_late`` delays the arbiter's request sample by a
cycle. In its run the bench's own check of the descriptor edge failed 12
times, and the RTL assertion on the sample failed 40 times beside it. The
assertion is in every run, so other runs may fail on this fault too; the
bench's 12 failed edge checks show that ``idle_latency`` catches it without
the assertion.

Proofs
------

``tests/mutants/run_proofs.sh`` decided control survivor 105 in two steps,
on the main checkout with the proof files that commit f03b23d then added:

::

  u_update_check.seen low after every input sequence from the zero state (i/o = 781/ 1 lat = 1876 and = 21832 lev = 55, 87 s)
  outputs equal after every input sequence from the zero state (i/o = 109/ 1 lat =27347 and = 278862 lev =274, 1007 s)
  PASS eligibility_tail_beside_disable

and, as it must, failed on the fault patch ``tail_kept_on_enable``:

::

  outputs equal fails in frame 2 from the zero state
  FAIL tail_kept_on_enable

The whole ``make mutant-proofs`` then ran on the same files, beside the
release run, and passed: each listed survivor proved, and each fault patch
failed, as it must.

::

  PASS arbiter_done_match_without_valid           (16 s)
  PASS arbiter_resolve_gate_always_open           (13 s)
  PASS eligibility_tail_beside_disable            (step 1 73 s, step 2 1,046 s)
  PASS eligibility_arrival_beside_control         (step 1 75 s, step 2 19 s)
  PASS descriptor_output_gate_without_reset       (1 s)
  5 proved, 0 failed
  FAIL arbiter_pace_four_cycles       outputs equal fails in frame 7 from the zero state
  FAIL descriptor_output_from_store   outputs equal fails in frame 1 from the zero state
  FAIL pipe_hold_without_p3           u_arrival_check.passed low fails in frame 5 from the zero state
  FAIL tail_kept_on_enable            outputs equal fails in frame 2 from the zero state

The proof lines are condensed from the script's log, one line for each
patch. Step 2 of survivor 105 used 1,046 s of the script's 1,800 s limit.

Release run
-----------

A fresh clone of f03b23d, beside the main checkout so that the lock folder
was in reach, with ``build/`` linked to an empty folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 52 minutes. It rebuilt the layout to the final
DEF of runs r10 and r11, byte for byte (MD5 b3df04757511d4cdfda0a1633e287b39),
as the RTL, constraints and layout scripts did not change, and every recorded
figure equalled ``runs/signoff.csv``, so the run did not use ``--record``.

::

  PASS  lock         3 of 3 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 68 s
  PASS  size         2 of 2 items passed, 70 s
  PASS  structure    7 of 7 items passed, 80 s
  PASS  design       14 of 14 items passed, 102 s
  PASS  grid         7 of 7 items passed, 103 s
  PASS  macros       7 of 7 items passed, 196 s
  PASS  bench        16 of 16 items passed, 197 s
  PASS  crossings    7 of 7 items passed, 243 s
  PASS  coverage     3 of 3 items passed, 260 s
  PASS  equiv        6 of 6 items passed, 283 s
  PASS  parasitics   3 of 3 items passed, 497 s
  PASS  electrical   13 of 13 items passed, 498 s
  PASS  slack        36 of 36 items passed, 522 s
  PASS  corners      11 of 11 items passed, 523 s
  PASS  lvs          7 of 7 items passed, 610 s
  PASS  rtl          7 of 7 items passed, 819 s
  PASS  gatesim      24 of 24 items passed, 1238 s
  PASS  drc          3 of 3 items passed, 1371 s
  PASS  routing      6 of 6 items passed, 1383 s
  PASS  exceptions   3 of 3 items passed, 1451 s
  PASS  constrained  19 of 19 items passed, 1452 s
  PASS  clocks       16 of 16 items passed, 1453 s
  PASS  sdc          23 of 23 items passed, 1453 s
  PASS  power        4 of 4 items passed, 1490 s
  PASS  mutants      2 of 2 items passed, 1494 s
  PASS  ir           2 of 2 items passed, 1707 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS coyote_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  mutants all:     93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
  mutants control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

At the release the mutant check counted the main bench alone, the only bench
now configured, and its survivors were 20, 22, 94 and 105, as above. The
gate-level check ran each of the twelve entries, the new runs included, on
the synthesized and the final netlists, from three random starts and from all
ones, and all 24 items passed.

The views and the project's own checks then passed on the same build:

::

  check_views: PASS, 8 views read and all 18 files present
  compare_abstract: PASS, size, origin and all 489 pins equal to tests/cases/abstract_release_1_0.txt
  check_floorplan: PASS, all 16 items on build/coyote_txs/final.def
  check_netlists: PASS, no fakeram_256x128 in 36 of 36 netlists read (11 named up to views, 25 extra)
  SCAN SHIFT PASS: 8 chains
  RESET XCHECK PASS
  SIM FAULTS PASS: 7 runs as expected
  8 passed, 0 failed

Release 1.1 is therefore signed off at the release bars on commit f03b23d.

CI
--

A second fresh clone of f03b23d ran ``.ci/run`` with ``HOME`` unset, beside
the release run:

::

  ci: place passed in 52 s
  ci: check-floorplan passed in 15 s
  ci: check-netlists passed in 3 s
  ci: equiv passed in 46 s
  ci: bench-faults passed in 26 s
  ci: check-faults passed in 88 s
  ci: early passed in 282 s
  ci: function passed in 648 s
  ci: took 648 s
  8 passed, 0 failed

The function step ran the same five checks as above, with the same mutant
figures (28 of 30 and 18 of 20) and an RTL simulation of 27.2 s.
