r17 Clock gates sized by their sinks
====================================

The fourth run of the 1 GHz grade, from the clock tree, with the gates sized
before the tree is built by the sinks of their gated clocks (setting
``gate_sizes``: up to 8 sinks ICGx1, up to 20 ICGx2, up to 40 ICGx3, more
ICGx5) and up to six ECO rounds. 820 gates became ICGx2, 8 ICGx3 and 42
ICGx5.

.. list-table:: Setup at SS, worst slack in ps (failing endpoints)
   :header-rows: 1

   * - Stage
     - All
     - Reset to gate enables
   * - clock tree
     - -42.7 (138)
     - -42.7 (130)
   * - global routing
     - -16.2 (15)
     - -16.2 (14)
   * - detailed routing, extracted
     - -0.2 (1)
     -
   * - after one ECO round
     - +1.1 (0)
     - +1.1 (0)

Hold at FF was +12.0 ps. The group gates' lead did not shrink: the tree still
put a root buffer behind each gate, ICGx5 included, and the gate's own delay
grew by about 5 ps, so that the lead read at the clock tree stage was about
215 ps. The gain at global routing (22 ps against r16) is not explained by the
lead; the stronger gates took sharper clocks and enables. The flow stopped the
ECO after one round, since it ends once no check is negative.

The sign-off's ``slack`` check on this layout (``--only
parasitics,slack,clocks``) read -0.25 ps, on ``rst_n`` into the enable of
``u_eligibility.group[7]``'s gate, at one endpoint of 40,854: 1.4 ps below the
flow's +1.1 ps.

Next run (r18): the ECO goes on until 8 ps of setup are left, aiming at
15 ps.
