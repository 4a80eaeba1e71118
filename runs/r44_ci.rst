r44 CI with the compact derivative
==================================

``.ci/run`` on a fresh clone of commit 9dd82c4, with ``HOME`` unset
(``env -i`` with ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``PDK_ROOT``
alone), and ``build/`` linked to an empty folder, beside the building of the
earlier levels' views on the working checkout.

Result: 24 passed, 0 failed, in 585 s (590 s with the package install).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - function (lock, design, bench, coverage, mutants; changed copy)
     - 585 s
   * - design, 1ghz-design (frozen grades), then change-proofs and
       eco-bench-faults
     - 10 s, 9 s, 182 s, 37 s
   * - place, then check-floorplan, check-netlists, check-faults
     - 48 s, 10 s, 2 s, 142 s
   * - equiv
     - 54 s
   * - early
     - 286 s
   * - eco-check-patch, eco-check-patch-fault, eco-early
     - 72 s, 17 s, 144 s
   * - 1ghz-place, then 1ghz-check-floorplan, 1ghz-early
     - 51 s, 14 s, 279 s
   * - 1ghz-eco-check-patch, 1ghz-eco-check-patch-fault, 1ghz-eco-early
     - 69 s, 17 s, 140 s
   * - compact-place, then compact-check-floorplan and compact-check-faults;
       compact-early
     - 49 s, then 23 s and 257 s; 284 s

The derivative's four steps ran beside the others and added no time to the
run, which the function step bounds. The clone stood in a folder of its own
outside the project's usual place, with no locked limits beside it, so the
lock checks of the function and design steps compared nothing and printed
N/A; every other check ran.
