r43 Compact derivative: layout, whole sign-off and own checks
==============================================================

The level ``coyote_txs_compact`` built from an empty build folder at commit
0192156 (trial C's settings, run r42), 4 threads, then signed off with
``make GRADE=coyote_txs_compact signoff-run SIGNOFF_FLAGS=--record`` at
commit 7aba0e6, whose layout inputs equal 0192156's; the recorded figures
landed in commit 9dd82c4. The project's own checks ran on the same build.

Rebuilds of the earlier releases
--------------------------------

From the same empty build folder and beside the derivative,
``make GRADE=coyote_txs_eco final`` and ``make GRADE=coyote_txs_1ghz_eco
final`` rebuilt both grades and both late changes. The scan script, which
the derivative changed (spare flops stitched behind their nearest flop), is
an input of every grade's floorplan and placement, and the rebuilt final DEFs
are byte for byte the releases':

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF MD5
     - Equal to
   * - ``coyote_txs``
     - b3df04757511d4cdfda0a1633e287b39
     - release 1.1 (runs r10 to r13)
   * - ``coyote_txs_1ghz``
     - 89c0c935d54899174995ffbeac62d4fe
     - release 1.2 (run r27)
   * - ``coyote_txs_eco``
     - eb0f095a5144b106ab3a3b7f2544eb53
     - release 1.3, 800 MHz (run r38)
   * - ``coyote_txs_1ghz_eco``
     - 72bc6e562e201b8c322747376ae1e509
     - release 1.3, 1 GHz (run r37)
   * - ``coyote_txs_compact``
     - 5e7747328a5db9a5f52af67909af167d
     - this run

The flow
--------

Synthesis of the changed copy gave 74,184 cells (12,021.5 um2). The floorplan
stage swapped 19,596 flops for scan flops; placement made 136 spare groups
with 45 flops (137.4 um2), fixed them, and stitched eight chains. The flow's
own timing on its extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - ``shift`` setup
     - Note
   * - global routing, after repair
     - +59.6 ps
     - +10.0 ps
     - 
     - equal to trial C (run r42); 195 gcell edges over the adjusted
       capacity, no overflow
   * - final
     - +86.3 ps
     - +12.1 ps
     - +966.9 ps
     - 0 wiring faults, 0 antenna violations; 74% of the core

Worst class at the final stage: P2 to P3 at +88.8 ps and the record's write
data (other registers) at +86.3 ps; input ports +131.0 ps, arbiter
+190.8 ps. The ``clk`` tree has 2,175 buffers for 19,423 sinks (release 1.1:
2,021 for 19,377), mean latency 325.4 ps at SS and a spread of -17.0 to
+33.7 ps.

Sign-off
--------

::

  SIGNOFF PASS coyote_txs_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed     48.21 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed     VDD 1.5811 % (at most 3), 11.1 mV at u_sram_r2t0.u_macro
                                             VSS 0.89714 % (at most 3), 6.28 mV
  PASS  goals        5 of 5 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative (r43)
     - Release 1.3, 800 MHz (r38)
     - Release 1.1 (r10)
   * - die, aspect
     - 29,840.9 um2, 1.901
     - 37,305 um2, 1.97
     - the same
   * - setup at SS, ``func``; ``shift``
     - +95.5 ps; +973.2 ps
     - +85.4 ps; +940.8 ps
     - +86.9 ps; +941.9 ps
   * - hold at FF
     - +11.7 ps (11.707 ps)
     - +11.99 ps
     - +11.99 ps
   * - ``clk`` mean latency at SS, skew, port skew
     - 325.9 ps, 49.6 ps, 33.6 ps
     - 324.4 ps, , 24.6 ps
     - 324.1 ps, 36.5 ps, 24.8 ps
   * - largest clock slew at TT
     - 24.8 ps
     - 32.1 ps
     - 23.9 ps
   * - power on the workload at TT (estimate)
     - 48.21 mW
     - 48.31 mW
     - 48.28 mW
   * - of which the SRAMs (estimate)
     - 42.52 mW
     - 42.66 mW
     - 42.67 mW
   * - of which the standard cells
     - 5.688 mW
     - 5.65 mW
     - 5.615 mW
   * - static drop, VDD and VSS (estimate)
     - 1.58%, 0.90%
     - 1.45%, 0.85%
     - 1.45%, 0.85%
   * - cells at synthesis (sign-off's count), cell area routed
     - 74,176, 15,099 um2
     - 74,176, 14,967 um2
     - 74,380, 14,923 um2
   * - wire length
     - 882,856 um
     - 
     - 924,301 um

The hold figure is the sign-off's on its own extraction; the flow repairs to
12 ps and reads +12.1 ps. The tightest hold path in ``shift`` at SS ends on a
spare flop's scan input (``spare_044_flop/SI``, +33.2 ps).

Standard-cell power: a miss
---------------------------

The total, 48.21 mW, is under release 1.3's 48.31 mW, but the standard
cells' 5.688 mW are 0.038 mW (0.7%) over release 1.3's 5.65 mW, which the
target also bars. ``make GRADE=coyote_txs_compact power-split`` against
release 1.1's split (run r10), in mW:

::

  group                                  1.1 (r10)   compact (r43)
  scan flops, the units                      1.777       1.766
  spare flops (45)                               -       0.045
  clock gates                                0.062       0.060
  clock leaf buffers                         0.609       0.681
  clock buffers above the leaves             0.578       0.685
  SRAM clock buffers                         0.096       0.101
  timing repair buffers                      0.741       0.663
  hold buffers                               0.193       0.209
  port buffers and other repair cells        0.107       0.083
  other combinational cells                  1.280       1.208
  leakage of all standard cells              0.171       0.186
  standard cells                             5.615       5.688

The logic and repair cost less on the shorter wires (-0.16 mW), and the
clock tree costs more (+0.18 mW), with the spare flops' own 0.045 mW. Reading
the trees of both final DEFs:

- The tree builder never mixes flops and gates in one leaf. On the ungated
  ``clk`` net the spare flops, spread over the core on their lattice, have no
  other flops near most of them: 13 leaf buffers drive spare flops alone, and
  27 leaves of the ungated net drive one to four flops, against 5 in release
  1.1. Their buffers and the branches to them toggle every cycle, like the
  tree above the leaves, which grew by 0.107 mW.
- Under the array's head and tail gates, 95 leaves drive one to four flops
  (release 1.1: none): in some QPs the 16 flops of one field stand up to
  110 um apart (for example ``group[11].qp[14]``'s tail, x 96 to 207 um), so
  the branch is split. These branches toggle only when their gate is open.

From the sign-off's power of each instance: the 13 leaf buffers that drive
spare flops alone take 0.050 mW (about 3.9 uW each, toggling every cycle),
the 18 leaves that drive spare flops beside others 0.098 mW, the 45 spare
flops 0.045 mW and the 136 groups' gates and ties 0.001 mW. Without the 13
spare-only leaves the standard cells would read about 5.64 mW. Design review
finding 1.4-4 priced a spare flop at about 1 uW; with its share of the
ungated tree the 45 flops cost about twice that. What to try next: put
each spare flop where the ungated ``clk`` net already has flops, or behind a
clock gate that is open only in ``shift`` (a later fix that uses the flop
moves its clock pin to a ``clk`` leaf in metal), and hold each array field's
flops together in global placement; judge each at the clock tree stage by
``power-split``.

Own checks on the same build
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan`` on the placed DEF
     - 21 of 21 items; floorplan figure 62.35% (bound 64%), 67.73% after the
       scan swap
   * - ``check-final`` on the final DEF
     - 21 of 21 items; SLVT 2.0% (1,831 of 91,401 cells), spares 0.91% of
       15,099 um2, farthest cell 11.63 um from a group, spare flops per clk
       chain 6, 7, 5, 4, 9, 8, 6
   * - ``check-faults``
     - every fault failed its item, among them a die over the area, an
       aspect out of range, a start over the bound and eight spare faults
   * - ``check-netlists``
     - no ``fakeram_256x128`` in 36 of 36 netlists
   * - ``scan-shift``
     - 8 of 8 chains shift: 2,774, 2,775, 2,775, 2,774, 2,775, 2,775, 2,775
       on ``clk`` and 218 on ``db_clk``; chains of odd length give their
       complement at ``scan_out``
   * - ``reset-xcheck``
     - no unknown output after reset
   * - ``sim-faults``
     - 7 runs as expected, the planted faults failing
   * - ``views``
     - 8 views and 18 files read back; the abstract's 487 signal pins keep
       release 1.0's edges, layers, directions and order, its size and
       origin fit the 238.194 x 125.280 um outline
   * - ``view-faults``
     - every fault failed the read-back, the moved-pin and wide-abstract
       faults among them

Pictures: ``doc/images/layout_compact.png`` (``make GRADE=coyote_txs_compact
picture``), ``floorplan_compact.png`` and the congestion map after global
routing, ``global_route_compact_congestion.png``.
