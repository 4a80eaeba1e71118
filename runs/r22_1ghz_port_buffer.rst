r22 Reset port buffer sized for the root net
============================================

The ninth run of the 1 GHz grade: r17's settings, with the reset's port buffer
sized up from the ``BUFx6f`` that port buffering chose to a ``BUFx16f`` in SLVT
before the tree is built. The flow keeps every port buffer through the
repairs, and on r16's worst path repair had put an inverter straight after
this one, which drives the tree's root net across the core.

.. list-table:: Setup at SS, worst slack in ps (failing endpoints)
   :header-rows: 1

   * - Stage
     - r22
     - r17
   * - clock tree
     - -52.9 (190)
     - -42.7 (138)
   * - global routing
     - -28.0 (36)
     - -16.2 (15)
   * - detailed routing, extracted
     - -11.6 (7)
     - -0.2 (1)
   * - ECO, last round
     - -13.1 (10), six rounds
     - +1.1 (0), one round

Every failing end was a gate's enable. The stronger buffer did not shorten
the reset's paths, and the run ended worse than r17 at every stage, so the
change was taken out.
