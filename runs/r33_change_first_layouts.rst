r33 First layouts of the late change on both grades
====================================================

``make GRADE=coyote_txs_eco gds`` and ``make GRADE=coyote_txs_1ghz_eco gds``,
each from the grade's final database (release 1.1's, MD5 b3df0475..., and
release 1.2's, MD5 89c0c935...), while ``flow/eco_patch.py`` and
``flow/stages/change.tcl`` were written. The attempts below decided the
method. The last attempt, commit 2eba7a6, gave the layouts of runs r35 and r36;
the layouts that the levels sign off (runs r37 and r38) come from commit
6dc3d7e, which also buffers a tap whose start net breaks a slew limit once
routed (run r36).

Finding the patch
-----------------

Synthesis of the changed RTL gave 74,184 cells at 800 MHz against the
grade's 74,388, and 75,046 at 1 GHz against 74,871: the whole netlist moves
for a change of a few hundred cells. A first patch finder that paired nets by
structure (cell function and inputs) found 12,096 register inputs changed at
800 MHz, so nets are paired by function instead.

.. list-table:: Patch finder, 800 MHz grade
   :header-rows: 1

   * - Attempt
     - Patch
     - Register-by-register proof against the changed netlist
   * - 2,048 random values, equal value pairs any net
     - 382 cells, no register input changed
     - not run; the new flop's output reached no register input on the random
       values, since a read of ``ERROR`` needs an 8-bit register index
   * - the new flop's fan-out taken as changed
     - 385 cells, 4 data pins rewired
     - failed: the four rewired pins and the new flop's data differ
   * - 4,096 values in lane groups of 1/32 to 31/32 ones, no pairing of a
       net that is almost always 0 or 1
     - 391 cells
     - passed, 10.7 s
   * - the same, pairing only ports and register outputs
     - 473 cells
     - passed, 10.2 s (1 GHz: 461 cells, 6.3 s)

The third attempt had paired a rare decode with an unrelated net whose random
values were all 0. The last form is the one kept, for the timing reason below.

Layouts
-------

.. list-table:: Attempts, worst setup slack at SS in the flow after the hold round (ps)
   :header-rows: 1

   * - Attempt
     - 800 MHz
     - 1 GHz
     - Cause and next step
   * - no tap buffered (start slack above 30 ps at every tapped driver)
     - -446.2; doorbell to gate enables -156.1
     -
     - the patch hung up to 16 loads, up to 70 um away, on the doorbell's QP
       bits and the start's decode of them, which also feed the tail and group
       gates. A tap is then buffered where it adds more than two loads or
       reaches over 15 um
   * - every long tap buffered (257 buffers)
     - +28.9
     -
     - met, with 655 cells added
   * - the reset leaf ahead of ``ERROR``'s registers is inverted at 1 GHz
     -
     - stopped
     - the change takes the reset through an inverter of its own
   * - taps over 80 um or under 30 ps buffered
     - +6.8
     - -111.3, all on the flag
     - the patch tapped the start's doorbell decode (an INVx1 chain with
       140 ps slews, 837 ps at the tap); the patch is then taken back to
       register outputs
   * - patch from register outputs
     - +51.3
     - -21.6; flag -9.9 from the reset
     - the reset passed the leaf, the change's inverter and the copied
       INVx4 and buffers; an unbuffered enable tap took 36 ps from
       ``enable`` into ``p3_cmd_more``. Nets equal to a port's complement
       are taken from the port, and taps under 150 ps are buffered
   * - complement of the reset from the leaf, taps under 150 ps buffered
     - +74.7
     - +6.4
     - met on both grades
   * - repair rounds route only their own changes (commit 2eba7a6)
     - +74.0
     - +6.7
     - signed off in runs r35 and r36; r36 failed on one slew
   * - taps breaking a limit once routed are buffered (commit 6dc3d7e)
     - +73.2
     - +6.7
     - the layouts that are signed off (runs r37 and r38)

.. list-table:: Setup by path class at SS in the flow (ps), the start and the layouts of commit 2eba7a6 (final stage; the change's own classes from its last round)
   :header-rows: 1

   * - Class
     - 800 MHz start
     - 800 MHz change
     - 1 GHz start
     - 1 GHz change
   * - reset to gate enables
     - +144.3
     - +141.9
     - +7.0
     - +6.7
   * - reset to registers
     - +162.6
     - +163.7
     - +22.8
     - +23.0
   * - doorbell to gate enables
     - +295.4
     - +278.8
     - +141.2
     - +130.1
   * - dropped doorbell flag
     -
     - +74.0
     -
     - +15.2
   * - P2 to P3
     - +91.0
     - +103.6
     - +38.4
     - +36.1
   * - input ports
     - +126.8
     - +127.1
     - +13.9
     - +13.3
   * - other registers
     - +76.0
     - +74.0
     - +14.0
     - +14.0
   * - hold at FF, both modes
     - +12.3
     - +12.3
     - +12.0
     - +12.1

The patch round of the kept layouts added 475 cells at 800 MHz (473 of the
patch, the scan flop and the reset inverter), buffered 16 taps and routed 312
nets again; the 1 GHz change added 462 and buffered 109 taps. Repair added or
resized 7 and 14 cells, and the hold round changed nothing. Fill under the new
cells gave way: 559 of the start's fill cells at 800 MHz and 652 at 1 GHz,
with 678 and 966 new fill cells in the gaps.

Before the repair rounds routed only their own changes, each round routed the
312 start nets of the patch again, and the sign-off's frozen check read 2,046
nets rerouted at 800 MHz. That layout (run r34) passed lock, placement, size,
grid, structure, design, equiv, frozen (655 cells added, 0 moved, 0 resized),
crossings, macros, LVS, electrical, parasitics, slack, corners and coverage;
the run was stopped before its mutants, gate simulations and DRC to take the
change of the repair rounds.

A mistake on the way: the late change's make called the grade's make with the
changed RTL's file list in its environment, and rebuilt the 800 MHz grade from
the changed RTL. The list is now set inside the Makefile; the grade rebuilt from
main gave release 1.1's final DEF again (MD5 b3df0475...).

Not done: the router's moves of other nets were not held as special wires, so
nets other than the patch's were rerouted (see the frozen check's
``nets_rerouted`` in the sign-off records).
