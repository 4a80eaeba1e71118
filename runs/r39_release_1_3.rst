r39 Release sign-off of both late changes
=========================================

``make signoff SIGNOFF_GRADES="coyote_txs_eco coyote_txs_1ghz_eco"
SIGNOFF_FLAGS=--release`` on a fresh clone of commit 25c91d5, with ``build/``
linked to an empty folder, 78 minutes. Nothing else ran on the machine but
one proof on two cores.

Result: 20 steps passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - Step
     - ``coyote_txs_eco``
     - ``coyote_txs_1ghz_eco``
   * - start: the grade rebuilt from main
     - final DEF MD5 b3df0475..., release 1.1's; the change's MD5 check
       passed
     - final DEF MD5 89c0c935..., release 1.2's; the change's MD5 check
       passed
   * - the change (``gds``)
     - final DEF MD5 eb0f095a..., equal to run r38's
     - final DEF MD5 72bc6e56..., equal to run r37's
   * - whole sign-off with ``--release``
     - SIGNOFF PASS, 30 checks, record 17 of 17
     - SIGNOFF PASS, 30 checks, record 17 of 17
   * - views, read-back and abstract
     - 8 views, 18 files; size, origin and 489 pins equal to release 1.0's
     - the same
   * - floorplan and scan check of the final DEF
     - 16 of 16 items (chain 3 of 2,769 flops, SLVT 1.1%)
     - 16 of 16 items (chain 0 of 2,769 flops, SLVT 9.8%)
   * - netlist search for 256x128 SRAMs
     - none in 31 netlists
     - none in 31 netlists
   * - scan shift, four-state reset, their fault runs
     - 8 of 8 chains, no unknown control output, 7 runs as expected
     - the same
   * - patch proof and its fault run
     - equal register by register; fails on the tied flop
     - the same

The sign-off's figures equal runs r37 and r38 within their recorded rows:
setup +85.4 and +9.0 ps at SS, hold +11.99 and +11.85 ps at FF, 48.31 and
60.54 mW, drop 1.45% and 1.80%, 494 and 573 cells added, none moved or
resized. The mutant check caught 28 of 30 at both levels and 18 of 20 in
control. The control figure varied between runs of the same bench (19 of 20
in r37 and r38, 18 of 20 here and in CI run r40); each run's list of mutants
is in its folder. The bench ran 22.1 and 19.6 s of RTL simulation.

Not run here: the grades' own whole sign-offs, which stand as runs r13 and
r31; this run rebuilt both grades as the changes' starts and compared their
DEFs.
