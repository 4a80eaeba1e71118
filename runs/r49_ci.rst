r49 CI on release 1.5's levels
==============================

A fresh clone of commit 87a6b69, ``build/`` linked to an empty folder, ran
``.ci/run`` with ``HOME`` unset (``env -i`` with ``PATH``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``PDK_ROOT`` only), beside a whole sign-off of run r48 and
the own checks of two levels on the same machine.

::

  ci: function passed in 1537 s
  ci: change-proofs passed in 410 s
  ci: eco-bench-faults passed in 80 s
  ci: eco-early passed in 400 s
  ci: 1ghz-eco-early passed in 299 s
  ci: early passed in 745 s
  ci: compact-check-faults passed in 714 s
  ci: took 1537 s
  20 passed, 0 failed

The step count fell from 24 to 20: the two levels laid out from the changed
copy have no patch proof and no patch fault run, and their early sign-off
reads their synthesized netlists. The run took 1,537 s against about 20
minutes aimed at, on a machine busy with a sign-off; alone, release 1.4's CI
took 531 to 585 s (runs r44, r46).
