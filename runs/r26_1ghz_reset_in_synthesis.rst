r26 The gates' lead given to synthesis
======================================

The eleventh run of the 1 GHz grade, from synthesis, on r17's settings with
one more: synthesis reads a constraint of the grade for itself alone
(``constraints/coyote_txs_1ghz_synth.sdc``), which takes ``rst_n`` 745 ps late
in place of 560 ps. Synthesis times ideal clocks, on which a clock gate's
clock pin arrives with its registers', so it had no reason to bring the reset
into a gate's enable near the gate; in the layout the array's group gates lead
their registers by about 185 ps, which is the 185 ps added. Layout and sign-off
keep the functional constraints' 560 ps. The run was made on a scratch clone
of commit 41dad55 with this change, which was then committed as it stood.

Synthesis gave 74,871 cells (r17: 74,629) and placement 81,454 cells with
9.4% SLVT (7,628).

.. list-table:: Setup at SS, worst slack in ps (failing endpoints)
   :header-rows: 1

   * - Stage
     - Reset to gate enables, r26
     - All, r26
     - All, r17
   * - clock tree
     - -40.9 (81)
     - -40.9 (86)
     - -42.7 (138)
   * - global routing
     - -15.6 (35)
     - -15.6 (36)
     - -16.2 (15)
   * - detailed routing, extracted
     - 
     - +3.8 (0)
     - -0.2 (1)
   * - after one ECO round (final)
     - +5.8 (0)
     - +5.8 (0)
     - +1.1 (0)

Hold at FF ended at +12.3 ps. At the final stage every class passed: reset to
gate enables +5.8 ps (now at the R2T wait queue's order gate), reset to
registers +14.2 ps, input ports +16.8 ps, P2 to P3 +19.6 ps, other register
paths +24.2 ps, output ports +79.3 ps, arbiter +70.5 ps. The tree's registers
arrived at 318.8 ps on the mean at SS, from -12.8 to +22.3 ps of it.
