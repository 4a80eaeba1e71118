r47 Release 1.5: the mend by ECO weighed, three levels laid out afresh
======================================================================

Release 1.5 mends four points of the function in the changed copy of the
RTL (``eco/rtl_mend.patch``, specification section Release 1.5). This run
weighed carrying the mend by release 1.3's ECO, laid out the three levels of
the changed function afresh, and signed off the compact derivative with
``--record``. All builds ran from an empty build folder, the 800 MHz levels
at 4 threads and the 1 GHz levels at 8.

The defects
-----------

Each was shown by a bench run that fails on the changed copy without the
mend (first failing line of the simulator):

- ``error_flag_order``: ``unknown event behind a clear, taken 0 idle cycles
  behind the clear: ERROR 0000000000000000, expected 0000000000000004``. The
  ingress raised bits 2 and 3 from the pop of its buffer, registered once, so
  a flag reached ``ERROR`` at the edge that ends the cycle after the pop. A
  clear or read issued one cycle ahead of the event acts on ``ERROR`` in P3,
  one edge later, and so wiped or saw the newer flag.
- ``empty_h2c_window``: ``H2CData PDU with no data: type 1 last 0 ... off
  00000000 len 0 seq 000003e8``. Every R2T request term used
  ``min(remaining, split_min)``, which with ``split_min`` 0 requests at a
  usable window of ``pdu_overhead``, and the term after a PDU that fills the
  window requested again whenever ``pdu_overhead`` and ``split_min`` were 0.
  While writing the documents, a second path showed: a write that leaves an
  enabled QP's R2T entry valid with nothing remaining also builds an empty
  PDU. It is now rejected like a contradictory write.
- ``read_behind_builds``: ``sink period 5, phase 0: no response 4000 cycles
  after the port took the read``. P0 issued a read that was not fresh only in
  a cycle in which no granted build could reserve the freed entry.

The review of the plan (design review, rows 1.5-1 to 1.5-3) found that a
blocked read ahead of every build starves the builds when reads come above
the budget: back to back, with one descriptor taken in four cycles, a
streaming QP got 4 H2CData PDUs in 4,000 cycles. The owed build went into the
mend, and ``reads_beside_builds`` fails without it (``sink period 3, reads
back to back: 4 H2CData PDUs among 332 descriptors taken in 1000 cycles,
expected 45% at least``); with it the builds take 166 of 332.

``make GRADE=coyote_txs_eco bench-faults``: 22 faults, 22 caught, in 44 s,
the six of release 1.5 among them.

The ECO, weighed
----------------

``make GRADE=coyote_txs_eco patch`` and ``check-patch``, at the first state
of the mend (two ERROR flops, the split floor, the blocked read), against
release 1.1's netlist:

::

  eco_patch: 74388 cells in the base, 74472 in the changed netlist
  eco_patch: 143 register and port pins changed function, 4 registers added
  eco_patch: 1129 cells and 4 registers added, 270 cells removed, 143 pins rewired
  NOT-EQUIVALENT (mode strict)
    first difference: u_context_pipe.p3_r2t_ready$_DFF_P_:data in frame 1

The read rule changes ``issue_event``, which selects the address and enables
of all eight SRAMs, the P1 registers and the arbiter's grant; the patch copies
those cones back to register outputs (1,129 cells, over release 1.3's goal of
1,000 added). The request terms differ only with ``split_min`` 0 and a window
of ``pdu_overhead`` alone, which the patch finder's random values never met,
so the patch missed them and the proof failed. The derivative's spares hold
about nine gates within reach of any cell, far from such a patch. The three
levels were therefore laid out afresh; the ECO scripts stay in the tree and
run at commit 04eead3.

The layouts
-----------

The final RTL of the mend, with the frozen grades rebuilt beside it as the
pin references (release 1.1's final DEF MD5 b3df0475..., release 1.2's
89c0c935..., both equal to the releases'). The flow's own timing on its
extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``coyote_txs_eco``
     - ``coyote_txs_1ghz_eco``
     - ``coyote_txs_compact``
   * - cells at synthesis
     - 74,268
     - 74,835
     - 74,268
   * - setup at SS after placement
     - -20.5 ps
     - -139.9 ps
     - -25.4 ps
   * - global routing, before and after repair
     - -14.7, +50.4 ps
     - -71.8, -19.5 ps
     - -26.9, +55.7 ps
   * - final, setup at SS
     - +59.8 ps
     - +2.2 ps
     - +70.4 ps
   * - final, hold at FF
     - +12.1 ps
     - +12.6 ps
     - +13.0 ps
   * - ``shift`` setup at SS
     - +915.8 ps
     - +709.1 ps
     - +943.6 ps
   * - router DRC, antennas
     - 0, 0
     - 0, 0
     - 0, 0
   * - final DEF MD5
     - b531aad5...
     - 2f8f924c...
     - 6ca938da...

The 1 GHz level binds on the grade's old class, ``rst_n`` into an array
group gate's enable (+2.2 ps, ``u_eligibility.group[7]``); release 1.2 read
+7.0 ps there in the flow. An earlier layout of this level, at the mend's
first state, ended at -5.6 ps on the same class (5 gates), which the final
RTL's layout did not repeat. The 1 GHz level's ``--only slack,electrical``
run read setup +1.75 ps and hold +12.7 ps, and the 800 MHz level's +76.8 ps
and +12.4 ps.

Compact derivative, whole sign-off
----------------------------------

``make signoff SIGNOFF_GRADES=coyote_txs_compact SIGNOFF_FLAGS=--record`` ran
on a working tree whose RTL, model and layout inputs equal commit 89fa025's,
with the bench before ``reads_beside_builds`` was added. It gave ``SIGNOFF PASS
coyote_txs_compact: 29 passed`` in 2,199 s on a loaded machine, and the
recorded figures landed in commit f109c3a. The views and own checks of that
pass were stopped, to free the machine for run r48.

.. list-table::
   :header-rows: 1

   * - Figure
     - r47
     - r43 (release 1.4)
     - bar
   * - setup at SS, ``func``
     - +82.4 ps
     - +95.5 ps
     - no negative slack
   * - hold at FF
     - +12.6 ps
     - +11.7 ps
     - no negative slack
   * - power on the workload at TT
     - 48.39 mW
     - 48.21 mW
     - 48.31 mW (release 1.3)
   * - of which standard cells
     - 5.901 mW
     - 5.688 mW
     - 5.65 mW (release 1.3)
   * - static drop, VDD
     - 1.57%
     - 1.58%
     - 3%
   * - clock slew at TT, port skew
     - 26.6 ps, 21.0 ps
     - 24.8 ps, 33.6 ps
     - 60 ps, 62.5 ps
   * - wire length
     - 926,905 um
     - 882,856 um
     -
   * - placed cells, cell area
     - 91,983, 15,175.5 um2
     - 91,401, 15,099 um2
     -

The power now misses both of release 1.3's bars, the total by 0.08 mW.
``make GRADE=coyote_txs_compact power-split`` against run r43, in mW:

::

  group                                  r43      r47
  scan flops, spares included            1.811    1.803
  clock gates                            0.060    0.058
  clock leaf buffers                     0.681    0.718
  clock buffers above the leaves         0.685    0.791
  SRAM clock buffers                     0.101    0.098
  timing repair buffers                  0.663    0.688
  hold buffers                           0.209    0.221
  port buffers and other repair cells    0.083    0.101
  other combinational cells              1.208    1.235
  leakage of all standard cells          0.186    0.185
  standard cells                         5.688    5.901

The clock tree above the leaves grew by 0.106 mW and the leaves by 0.037 mW;
the logic and repair cells by 0.070 mW on 5% more wire. The mend's own logic
is a few dozen cells. The tree's growth follows the new placement, which was
not examined further in this run; no second layout was tried.

Not run here: the release bars on any level (run r48).
