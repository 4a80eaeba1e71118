r30 CI with the 1 GHz grade
===========================

``.ci/run`` on a fresh clone of commit 79e1533, with ``HOME`` unset
(``env -i`` with ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``PDK_ROOT``
alone), and ``build/`` linked to an empty folder. It ran beside the views and
own checks of run r29 on another clone.

Result: 12 passed, 0 failed, in 719 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - function (lock, design, bench, coverage, mutants; 800 MHz grade)
     - 719 s
   * - place, then check-floorplan, check-netlists, check-faults
     - 45 s, 13 s, 2 s, 90 s
   * - equiv, then bench-faults
     - 46 s, 27 s
   * - early
     - 243 s
   * - 1ghz-design
     - 12 s
   * - 1ghz-place, then 1ghz-check-floorplan, 1ghz-early
     - 71 s, 10 s, 223 s

The function step's bench ran 26.1 s of RTL simulation beside the 1 GHz
grade's flow to placement, within its 40 s; coverage was 100% of lines and
branches, and the mutant check caught 28 of 30 and 18 of 20. The run took
12 minutes, within the 20 that CI is held to.
