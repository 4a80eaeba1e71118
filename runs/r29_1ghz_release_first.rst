r29 First release run of the 1 GHz grade
========================================

On a fresh clone of commit 010ee7a beside the main checkout, with ``build/``
linked to an empty folder: ``make signoff SIGNOFF_GRADES=coyote_txs_1ghz
SIGNOFF_FLAGS=--release``, and beside it ``make gds`` of the 800 MHz grade.

- The 800 MHz grade's final DEF equalled release 1.1's byte for byte (MD5
  b3df04757511d4cdfda0a1633e287b39).
- The 1 GHz grade was built at 4 threads, not the 8 that its settings pin:
  ``make signoff`` exported its own THREADS to the grade's steps. The final
  DEF still equalled r27's, made at 8 threads, byte for byte (MD5
  89c0c935d54899174995ffbeac62d4fe).
- The sign-off command at the release bars: SIGNOFF PASS, 29 checks passed
  (``record`` among them, every figure equal to ``runs/signoff.csv``) and 5
  not applicable.
- The project's own checks: 4 of 8 steps passed (GDS, the sign-off run, the
  views with their read-back and the abstract comparison, the netlist
  search: no 256x128 SRAM in 36 of 36 netlists). Four failed, on two faults
  of the checks themselves, not of the layout: the floorplan check on the
  final DEF read scan chain 3 as ending at a ``CKINVDCx20`` that repair had
  put on it (2,167 of its 2,768 flops), and the scan shift, reset and fault
  simulations found no model of the ICGx2, ICGx3 and ICGx5 gates that the
  grade's layout uses. Both were fixed (commits d740a32 and 8462d3d), and on
  the main checkout's build of the same layout the floorplan check then
  passed all 16 items and the scan shift (8 chains) and reset simulations
  passed.

A rerun of the own checks on this clone after pulling those fixes rebuilt the
grade, since the stages' signatures hold the thread count and the checks ran
at the grade's 8; it was stopped, and ``make signoff`` now runs each grade's
steps at the grade's own thread count (commit e9af1d6). The release is run
again from a fresh clone in run r31.
