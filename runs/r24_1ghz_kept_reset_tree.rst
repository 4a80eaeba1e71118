r24 Reset tree kept as built
============================

The tenth run of the 1 GHz grade, made on a scratch clone of commit 8a0860b
with one change to ``flow/reset_tree.tcl`` and the grade's settings, which was
not committed: the columns and leaves of the reset tree, and their nets, were
marked dont_touch once built, so that repair could neither chain leaves under
leaves nor take column buffers out (as it had in r16); each band got a column
buffer for gate leaves and one for register leaves (7 in all), and every cell
of the tree was SLVT. The root net stayed free for repeaters.

.. list-table:: Setup at SS, worst slack in ps (failing endpoints)
   :header-rows: 1

   * - Stage
     - r24
     - r17
   * - clock tree, all ends
     - -73.3 (315)
     - -42.7 (138)
   * - clock tree, reset to gate enables
     - -73.3 (246)
     - -42.7 (130)
   * - global routing
     - -65.4 (161)
     - -16.2 (15)

The flow stopped at global routing, as its 5% setting asks. The worst path at
the clock tree stage, ``rst_n`` to the enable of ``u_eligibility.group[1]``'s
gate, ran through four inverters that repair had put on the root net, a
register column and a register leaf, and three cells of logic: the gate's
enable was reached through a first cell that is three cells from it, beyond
the two cells over which the tree tells gate sinks from register sinks. The
leaves could not be resized or split where repair needed it, and the run ended
far below r17. Repair's own reshaping of the tree, which r16 read as its
fault, serves the gates better than the tree kept as built.
