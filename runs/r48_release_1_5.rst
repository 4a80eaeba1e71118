r48 Release 1.5: sign-off of the three levels at the release bars
==================================================================

The layouts of run r47 (RTL and layout inputs of commit 89fa025, bench of
f109c3a) were signed off one level at a time with ``make GRADE=LEVEL
signoff-run SIGNOFF_FLAGS=--release`` in the working tree at commit f109c3a,
and each level's views and own checks (``views``, ``check-final``,
``check-netlists``, ``scan-shift``, ``reset-xcheck``, ``sim-faults``) ran
beside the sign-offs, as ``make signoff`` runs them after each.

Record
------

The first release run of the 1 GHz level failed one item:

::

  FAIL  record       16 of 17 items passed, 0 s
          fail wire_length_um: 9.214e+05, recorded as 9.4611e+05 (within 1.89e+04)
  SIGNOFF FAIL coyote_txs_1ghz_eco (not signed off): 29 passed; failed: record

Its rows in ``runs/signoff.csv`` were release 1.3's ECO layout. ``signoff run
... --only routing --record`` renewed the wire length of both grades' levels
(800 MHz 943,885 um against 940,367, within 2% already), and the 1 GHz level
was signed off again at the end. The other recorded figures of the new
layouts lie within 2% of release 1.3's rows, and were left as they were.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``coyote_txs_eco``
     - ``coyote_txs_1ghz_eco``
     - ``coyote_txs_compact``
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed (second run)
     - SIGNOFF PASS, 30 passed
   * - setup at SS, ``func`` and ``shift``
     - +72.8 ps, +927.5 ps
     - +1.8 ps, +717.9 ps
     - +82.4 ps, +949.8 ps
   * - hold at FF
     - +11.77 ps
     - +12.72 ps
     - +12.64 ps
   * - power on the workload at TT (SRAMs, estimate)
     - 48.47 mW (42.69)
     - 60.23 mW (52.94)
     - 48.39 mW (42.48)
   * - static drop, ``VDD``
     - 1.46%
     - 1.82%
     - 1.57%
   * - clock slew at TT, port skew
     - 25.0 ps, 32.3 ps
     - 24.4 ps, 27.0 ps
     - 26.6 ps, 21.0 ps
   * - cells at synthesis, placed
     - 74,260, 89,297
     - 74,827, 91,565
     - 74,260, 91,983
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - bench runs in all
     - 52 s
     - 54 s (58 s in the first run)
     - 46 s
   * - own checks
     - 16 of 16 items, 38 netlists, 8 of 8 chains, no unknown output, 7 fault runs, views read back and abstract equal
     - 16 of 16 items, 36 netlists, 8 of 8 chains, no unknown output, 7 fault runs, views read back and abstract equal
     - 21 of 21 items, 36 netlists, 8 of 8 chains, no unknown output, 7 fault runs, views read back and pins in order

The sign-off noted for each level that the bench's runs took over the 40 s of
the design description ("over 40 s makes gatesim and mutants slow"), on a
machine that also ran CI (run r49) and the own checks.

Surviving mutants
-----------------

The mutant draw of the mended copy left survivors 20 and 22 (the arbiter,
decided by release 1.1's proofs) and 94 and 106, which are release 1.1's 94
and 105 in ``txs_eligibility``. ``SOURCE_DIR=build/eco/src
tests/mutants/run_proofs.sh DIR eligibility_arrival_beside_control.patch
eligibility_tail_beside_disable.patch`` ran both proofs on the mended copy,
whose context pipeline their first steps read whole, beside the sign-offs
and CI:

::

  PASS eligibility_arrival_beside_control
  proof eligibility_tail_beside_disable
    u_update_check.seen low after every input sequence from the zero state (... 258 s)
    eligibility_in_turn, mutated against the original
    no answer within 1800 s
  FAIL eligibility_tail_beside_disable

The second step reads ``txs_eligibility`` alone, which the mend does not
change; release 1.3 proved it on the same unit in 715 s. Run again
with ``PROOF_SECONDS=3000`` after the sign-offs, it passed:

::

  outputs equal after every input sequence from the zero state (... 1508 s)
  PASS eligibility_tail_beside_disable

Not run: a fresh-clone rebuild of the three levels; the sign-offs judged the
layouts built in run r47 in the same checkout.
