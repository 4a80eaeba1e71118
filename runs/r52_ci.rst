r52 CI on release 1.6's levels
==============================

A fresh clone of commit cab69ac, ``build/`` linked to an empty folder, ran
``.ci/run`` with ``HOME`` unset (``env -i`` with ``PATH``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``PDK_ROOT`` only), beside a whole sign-off of run r51, a
layout of the compact derivative and the mutant proofs on the same machine.

::

  ci: change-proofs: FAIL txs_eligibility: the ports differ, see .../change_proofs/txs_eligibility/ports.diff
  ci: change-proofs: 1 proved, 1 failed
  ci: change-proofs failed in 33 s
  ci: eco-bench-faults passed in 115 s
  ci: compact-early passed in 1055 s
  ci: function passed in 1970 s
  19 passed, 1 failed

The proof of the changed eligibility array against the frozen one compares
the two units' ports first, and the array now has the outputs
``r2t_follow`` and ``cmd_follow`` that the arbiter's offer reads. The proof
script took one new port for each unit. It now takes a list, leaves new
outputs out of the comparison and holds new inputs at 0 (commit d4e14ca).
``make GRADE=coyote_txs_eco change-proofs`` on the working tree then passed:

::

  PASS txs_eligibility: outputs equal after every input sequence from the zero state (..., 77 s)
  PASS txs_config: outputs equal after every input sequence from the zero state (..., 0 s)
  2 proved, 0 failed

and both fault patches still fail their proofs (``outputs differ in frame
1``). No whole CI run was made after the mend. The run took 1,987 s on the
loaded machine, against about 20 minutes aimed at.
