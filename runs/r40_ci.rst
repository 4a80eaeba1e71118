r40 CI with the late changes
============================

``.ci/run`` on a fresh clone of commit 0da14cd, with ``HOME`` unset
(``env -i`` with ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``PDK_ROOT``
alone), and ``build/`` linked to an empty folder, beside the whole sign-off of
run r38 on the working checkout.

Result: 20 passed, 0 failed, in 658 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - function (lock, design, bench, coverage, mutants; changed copy)
     - 658 s
   * - design, 1ghz-design (frozen grades), then change-proofs and
       eco-bench-faults
     - 7 s, 7 s, 181 s, 36 s
   * - place, then check-floorplan, check-netlists, check-faults
     - 40 s, 16 s, 3 s, 123 s
   * - equiv
     - 59 s
   * - early
     - 308 s
   * - eco-check-patch, eco-check-patch-fault, eco-early
     - 79 s, 12 s, 163 s
   * - 1ghz-place, then 1ghz-check-floorplan, 1ghz-early
     - 42 s, 17 s, 336 s
   * - 1ghz-eco-check-patch, 1ghz-eco-check-patch-fault, 1ghz-eco-early
     - 73 s, 12 s, 159 s

The function step's bench ran 19.8 s of RTL simulation, within its 40 s, with
coverage at 100% of lines and branches; its mutant check caught 28 of 30 and
18 of 20 (the whole sign-offs r37 and r38 read 19 of 20 in control).
The check-patch steps include the changed RTL's synthesis; each proof took
about 10 s. The function step's lock check passed, so the changed copy's
limits are the locked ones.

A second run on a fresh clone of commit 9744ff9, the documentation commit
after the release (run r41, same conditions, alone on the machine), passed 20
of 20 steps in 559 s.
