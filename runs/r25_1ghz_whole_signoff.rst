r25 Whole sign-off of the 1 GHz grade on r23's layout
=====================================================

``make GRADE=coyote_txs_1ghz signoff-run SIGNOFF_FLAGS=--record`` on commit
8a0860b with a row for the setup miss in ``signoff/pending``, on the layout of
run r23 (r17's). It took about 20 minutes beside other work.

Verdict: SIGNOFF FAIL, with 26 checks passed, ``slack`` open on its pending
row and ``sdc`` failed; 6 not applicable (frozen, antenna, rebuilt, levels,
faults, record).

- ``slack``: setup/func/SS -0.254 ps, ``rst_n`` into the enable of
  ``u_eligibility.group[7]``'s gate, 1 of 40,854 endpoints; hold +11.62 ps at
  FF, +19.2 ps at TT, +33.7 ps at SS; shift setup +972.8 ps.
- ``sdc``: ``limits/shift`` failed on ``set_max_delay`` 1.25 ns, at most 1 ns.
  The grade's shift constraints had been copied from the 800 MHz grade's with
  their 1.25 ns bound on the doorbell crossings; the limit holds every mode to
  the grade's 1.0 ns. The bound is now 1,000 ps in both of the grade's modes.
- ``clocks``: latency 333.1 ps on the mean at SS, port skew 26.0 ps (at most
  50), clock slew 22.8 ps at TT (at most 60).
- ``power``: 60.36 mW on the workload at TT, SRAMs at 3.75 mW each assumed.
- ``ir``: VDD 1.82% (12.7 mV), VSS 1.06%, at most 3%. The flow's own analysis,
  on its default activity, read 3.97% on VDD at SS; it is not the sign-off's
  figure and does not stop the flow.
- ``drc``: 258 rules of the deck, no marker; ``lvs`` passed on traced metal.
- ``size``: 74,391 cells (at most 150,000), 90,381 placed; cell area 15,127
  um2.
- ``bench``, ``coverage``, ``mutants``, ``gatesim`` (24 of 24), ``equiv``,
  ``rtl``, ``crossings``: passed.

The run wrote the grade's figures to ``runs/signoff.csv`` beside the 800 MHz
grade's rows, which it left as they were. The next layout replaces them.
