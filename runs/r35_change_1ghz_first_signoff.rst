r35 First whole sign-off of the 1 GHz late change
=================================================

``make GRADE=coyote_txs_1ghz_eco signoff-run SIGNOFF_FLAGS=--record`` on the
layout of commit 2eba7a6 (final DEF MD5 d09ff9c3...), 23 minutes.

Result: SIGNOFF PASS, 29 checks passed (antenna, rebuilt, levels, faults and
record not applicable). The rows of ``coyote_txs_1ghz_eco`` in
``runs/signoff.csv`` were first written by this run; run r37 rewrote them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r35
     - Release 1.2 (r28)
   * - setup at SS, ``func``
     - +8.4 ps, ``rst_n`` into ``u_eligibility.group[2]``'s gate enable
     - +10.1 ps, the same path
   * - hold at FF
     - +11.85 ps
     - +11.84 ps
   * - power on the workload at TT
     - 60.54 mW
     - 60.5 mW
   * - static drop on ``VDD``
     - 1.80%
     - 1.80%
   * - frozen: cells added, removed, moved, resized
     - 572, 5, 0, 0
     -
   * - nets rerouted
     - 1,977
     -
   * - mutants, main bench
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20

The reset into the group gates' enables lost 1.7 ps against the start in the
sign-off's timing (0.3 ps in the flow's). The patch adds no load to that path;
the router moved wires beside it, which this change does not hold.
