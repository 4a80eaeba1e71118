r32 CI on the release commit
============================

``.ci/run`` on a fresh clone of commit e9af1d6, with ``HOME`` unset
(``env -i`` with ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``PDK_ROOT``
alone), and ``build/`` linked to an empty folder, beside the own checks of
run r31 on another clone for its first minutes.

Result: 12 passed, 0 failed, in 522 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - function (lock, design, bench, coverage, mutants; 800 MHz grade)
     - 522 s
   * - place, then check-floorplan, check-netlists, check-faults
     - 29 s, 7 s, 2 s, 58 s
   * - equiv, then bench-faults
     - 27 s, 22 s
   * - early
     - 167 s
   * - 1ghz-design
     - 7 s
   * - 1ghz-place, then 1ghz-check-floorplan, 1ghz-early
     - 49 s, 9 s, 162 s

The function step's bench ran 16.2 s of RTL simulation beside the 1 GHz
grade's flow to placement, within its 40 s; coverage was 100% of lines and
branches, and the mutant check caught 28 of 30 and 18 of 20. The grade's
steps ran at the 4 threads that ``.ci/run`` gives on the command line.
