r18 ECO to a setup floor of 8 ps
================================

The fifth run of the 1 GHz grade: as r17, with the ECO rounds going on while
setup is under 8 ps, repair aiming at 15 ps, up to six rounds. The stages up
to routing gave r17's results again (global routing -16.2 ps, after detailed
routing -0.2 ps).

.. list-table:: ECO rounds, worst setup at SS and hold at FF
   :header-rows: 1

   * - Round
     - Setup
     - Hold
   * - 0 (routed)
     - -0.2 ps
     - +9.8 ps
   * - 1
     - +0.1 ps
     - +12.0 ps
   * - 2
     - +0.1 ps
     - +11.9 ps
   * - 3
     - +0.1 ps
     - +12.1 ps

The worst end stayed a group gate's enable, and the rounds found no move for
it. The run was stopped in round 4, since it was not converging.

Next run (r19): a gate whose enable stays under the floor gets its clock
delayed by one buffer in the ECO (``delay_late_gates`` in
``flow/stages/eco.tcl``), which moves the gate and every register below it
later by the buffer's delay; those registers' own paths are repaired in the
same round.
