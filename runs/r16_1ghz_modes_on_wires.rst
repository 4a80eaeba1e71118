r16 Constraints read on each stage's wires
==========================================

The third run of the 1 GHz grade, from the clock tree, with the grade's
setting ``modes_follow_wires``: each stage reads its constraints again once
its wires' parasitics are in (after the clock tree's and global routing's
estimates and after each extraction), so that port and reset paths count from
the register nearest the mean arrival on those wires, as the sign-off counts
them. The 800 MHz grade keeps its single reading, so that release 1.1's
layout is rebuilt as it was.

.. list-table:: Setup at SS, worst slack in ps (failing endpoints)
   :header-rows: 1

   * - Stage
     - All
     - Reset to gate enables
   * - clock tree
     - -42.7 (171)
     - -42.7 (125)
   * - global routing
     - -38.2 (93)
     - -38.2 (85)
   * - detailed routing, extracted
     - -10.5 (10)
     - -10.5 (10)
   * - after three ECO rounds
     - -4.2 (5)
     - -4.2 (5)

Hold at FF ended at +12.9 ps. The five failing ends are four of the array's
group gates and the pipeline's P2 gate; every other class passed, the
closest the reset to registers at +15.7 ps.

The worst path, ``rst_n`` to the enable of ``u_eligibility.group[9]``'s gate,
read on the final layout:

- the gate's clock pin arrives 184 ps before the register that the input
  budget counts from: below the group gate are a root buffer, a leaf buffer,
  the QP gate and one more buffer;
- the gate's setup at SS is 52.8 ps, the enable's slew 53 ps;
- from the pin to the enable are the port buffer, six inverters and buffers
  and two gates, 172 ps: repair had taken the tree apart again, so that of
  its 41 leaves 16 and of its 4 column buffers 1 were left, some leaves hung
  under others.

Next run (r17): gates sized by the sinks of their gated clocks, so that the
tree could start with its leaves behind a strong gate, and up to six ECO
rounds.
