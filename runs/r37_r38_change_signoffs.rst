r37 and r38 Whole sign-offs of both late changes
================================================

``make GRADE=coyote_txs_1ghz_eco signoff-run SIGNOFF_FLAGS=--record`` (r37,
18 minutes) and ``make GRADE=coyote_txs_eco signoff-run
SIGNOFF_FLAGS=--record`` (r38, 19 minutes), one after the other, on the
layouts of commit 6dc3d7e with the bench of commit 40a5a32. Final DEF MD5:
eb0f095a5144b106ab3a3b7f2544eb53 at 800 MHz and
72bc6e562e201b8c322747376ae1e509 at 1 GHz.

Result: SIGNOFF PASS for both, 29 checks passed each. Their rows in
``runs/signoff.csv`` come from these runs (commit 25c91d5); the grades' rows
are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz change (r38)
     - Release 1.1 (r10)
     - 1 GHz change (r37)
     - Release 1.2 (r28)
   * - setup at SS, ``func``
     - +85.4 ps
     - +86.9 ps
     - +9.0 ps
     - +10.1 ps
   * - setup at SS, ``shift``
     - +940.8 ps
     - +941.9 ps
     - +701.1 ps
     - +699.7 ps
   * - hold at FF, both modes
     - +11.99 ps
     - +11.99 ps
     - +11.85 ps
     - +11.84 ps
   * - power on the workload at TT (estimate)
     - 48.31 mW
     - 48.3 mW
     - 60.54 mW
     - 60.5 mW
   * - standard cells' power
     - 5.65 mW
     - 5.62 mW
     - 7.50 mW
     - 7.48 mW
   * - static drop, ``VDD`` and ``VSS`` (estimate)
     - 1.45%, 0.85%
     - 1.45%, 0.85%
     - 1.80%, 1.07%
     - 1.80%, 1.07%
   * - largest clock slew at TT, port skew
     - 32.1 ps, 24.6 ps
     - 23.9 ps, 24.8 ps
     - 24.4 ps, 25.6 ps
     - 24.4 ps, 25.0 ps
   * - cells at synthesis, placed
     - 74,176, 89,314
     - 74,380, 88,825
     - 75,038, 90,659
     - 74,863, 90,091
   * - frozen: cells added, removed, moved, resized
     - 494, 5, 0, 0
     -
     - 573, 5, 0, 0
     -
   * - nets rerouted
     - 1,624
     -
     - 1,984
     -
   * - mutants, main bench
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20 (r13)
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - bench's RTL simulation
     - 20.7 s
     -
     - 17.2 s
     -

The binding path of the 1 GHz change is still ``rst_n`` into the enable of
``u_eligibility.group[2]``'s gate, 1.1 ps below the start. The largest clock
slew at 800 MHz rose from 23.9 to 32.1 ps at TT: the new flop is a sink on
the leaf that clocks ``ERROR[4:0]``, whose wiring was routed again; the limit
is 60 ps. The cells added are the patch (473 and 461), the scan flop, the
reset inverter at 800 MHz (the 1 GHz leaf has the polarity that the patch
takes), the tap buffers (19 and 110) and one repair buffer at 1 GHz; fill is
not counted. Fill under new cells gave way at 562 and 653 places, with
684 and 967 new fill cells in the gaps.

Not checked by these runs: the frozen check counts the rerouted nets but does
not say which of them the router moved beside the patch; no net was held.
