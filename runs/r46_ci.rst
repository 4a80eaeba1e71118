r46 CI on the release commit of release 1.4
===========================================

``.ci/run`` on a fresh clone of commit 68e7705, the commit that run r45 signed
off, with ``HOME`` unset (``env -i`` with ``PATH``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``PDK_ROOT`` alone) and ``build/`` linked to an empty
folder, alone on the machine. Unlike run r44, the clone stood where the
locked limits are found, and the lock checks of the function and design
steps compared the locked files and passed.

Result: 24 passed, 0 failed, in 531 s (535 s with the package install).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - function (lock, design, bench, coverage, mutants; changed copy)
     - 531 s
   * - design, 1ghz-design (frozen grades), then change-proofs and
       eco-bench-faults
     - 7 s, 8 s, 160 s, 28 s
   * - place, then check-floorplan, check-netlists, check-faults
     - 40 s, 10 s, 2 s, 119 s
   * - equiv
     - 47 s
   * - early
     - 255 s
   * - eco-check-patch, eco-check-patch-fault, eco-early
     - 62 s, 13 s, 129 s
   * - 1ghz-place, then 1ghz-check-floorplan, 1ghz-early
     - 43 s, 9 s, 251 s
   * - 1ghz-eco-check-patch, 1ghz-eco-check-patch-fault, 1ghz-eco-early
     - 56 s, 14 s, 134 s
   * - compact-place, then compact-check-floorplan and compact-check-faults;
       compact-early
     - 42 s, then 24 s and 234 s; 256 s
