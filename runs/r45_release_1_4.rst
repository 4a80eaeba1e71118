r45 Release sign-off of the compact derivative
==============================================

``make signoff SIGNOFF_GRADES=coyote_txs_compact SIGNOFF_FLAGS=--release`` on
a fresh clone of commit 68e7705, with ``build/`` linked to an empty folder,
38 minutes (2,270 s). Nothing else ran on the machine.

Result: 8 steps passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``gds``: the derivative from RTL
     - final DEF MD5 5e7747328a5db9a5f52af67909af167d, equal to run r43's
   * - ``signoff-run`` with ``--release``, after building release 1.1's
       layout for the pin reference
     - release 1.1's final DEF MD5 b3df04757511d4cdfda0a1633e287b39; SIGNOFF
       PASS, 30 checks passed, record 18 of 18 (every recorded figure equal
       to ``runs/signoff.csv``), not applicable: antenna, rebuilt, levels,
       faults
   * - ``views``
     - 8 views and 18 files read back; all 487 signal pins keep release
       1.0's edges, layers, directions and order, and the abstract's size and
       origin fit the outline
   * - ``check-final``
     - 21 of 21 items: SLVT 2.0% (1,831 of 91,401 cells), 136 spare groups,
       45 spare flops in the ``clk`` chains (6, 7, 5, 4, 9, 8, 6), farthest
       cell 11.63 um from a group
   * - ``check-netlists``
     - no ``fakeram_256x128`` in 36 of 36 netlists
   * - ``scan-shift``, ``reset-xcheck``
     - 8 of 8 chains shift; no unknown output after reset
   * - ``sim-faults``
     - 7 runs as expected, each planted fault failing

Sign-off figures at the release bars, equal to run r43's: setup +95.5 ps,
hold +11.7 ps, power 48.21 mW, die 29,840.9 um2 at 1.901. The mutant check
caught 28 of 30 and 18 of 20 in control (survivors 20 and 22, and control
survivor 105, as in release 1.3); the bench ran 18.7 s of RTL simulation with
100% of 647 lines and 254 branches covered. The lock check compared the
locked files and passed.

The locked limits hold no power goal, so the sign-off passes whatever the
power; against the level's targets the total, 48.21 mW, meets its 48.31 mW
bar, and the standard cells' 5.688 mW miss their 5.65 mW bar (run r43's
record).
