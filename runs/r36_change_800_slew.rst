r36 Whole sign-off of the 800 MHz late change, failed on one slew
==================================================================

``make GRADE=coyote_txs_eco signoff-run SIGNOFF_FLAGS=--record`` on the layout
of commit 2eba7a6 (final DEF MD5 604ab2e7...), 18 minutes.

Result: SIGNOFF FAIL, 28 checks passed and ``electrical`` failed:

::

    FAIL  electrical   11 of 13 items passed, 291 s
            fail slew/func/SS: 1 pins over; worst eco_cell_438/A 0.3261 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst eco_cell_438/A 0.3261 ns (at most 0.32)

``eco_cell_438`` is a NOR2 of the patch's group select, and its input is the
output of ``u_eligibility.group[4].qp[6].enable``, an SDFHx1. The change had
left that tap unbuffered, since the driver had 150 ps or more of setup slack
in the start and the tap added one load. After routing, the new wire of
about 40 um brought the pin's slew to 326 ps. The same tap in the layout of
run r34, routed before the repair rounds changed, had passed.

Fix (commit 6dc3d7e): after the patch is routed and extracted, each tapped
start net that breaks a slew or load limit gets its tap buffered at the driver
and is routed again. It buffered 3 taps at 800 MHz and 1 at 1 GHz, and the
flow's final slack stayed at +73.2 and +6.7 ps. Both levels were signed off
again (runs r37 and r38).

The other figures of this run: setup +85.4 ps, hold +11.99 ps, 48.31 mW,
drop 1.45%, 491 cells added, 1,613 nets rerouted, and mutants 27 of 30 and 18
of 20 with the bench before it grew (commit 40a5a32).
