r03 Routed to GDS by make
=========================

The whole flow, from synthesis to GDS, run by ``make`` at 4 threads on the
working tree after commit 8682365 plus the changes listed below, which commit
053c743 holds with no other change to a flow input. It is compared
with the first routed layout, which was made from the working tree after commit
66aa403 by the same clock tree, routing, ECO and final scripts run one at a
time, with the earlier power grid and scan order. Between the two, commit
fc0514a changed the PDU builder's more-bit compare.

The changes:

- The Makefile runs the clock tree, routing, ECO, final and GDS stages, each
  with its content-hash signature and log, and writes the hand-off views.
- The outline is fixed at RTL freeze: a die of 270.918 x 137.700 um with the
  core of r02, 266.60 x 133.38 um from (2.160, 2.160).
- The power grid is denser, and sign-off feeds it at the chip's bumps.
- The scan chains run through the flops of one clock branch after another.
- The final stage writes the netlist for gate-level simulation, and takes the
  feed points of its drop estimate from the sign-off configuration.

Static IR drop
--------------

The first routed layout had M5 and M6 straps every 10.8 um, M7 straps every
21.6 um and M8 and M9 straps every 43.2 um, so each rail had six M9 straps.
The flow's estimate at the default activity, fed at a point every 50 um along
each M9 strap, read 9.4% on VSS. The sign-off's ``ir`` check on that layout,
fed at the same 18 points a rail and at the workload's 49.7 mW, read far more:

::

  FAIL  ir           0 of 2 items passed, 1478 s
        fail drop/VDD: 17.517 % (at most 3), 123 mV at u_sram_cmd1.u_macro (260.24, 23.328)
        fail drop/VSS: 17.263 % (at most 3), 121 mV at u_sram_cmd1.u_macro (260.24, 22.944)

The current crowded onto the few M9 straps: one strap carried up to 6.4 mA, and
the average drop was 60 mV.

The grid now has M5 and M6 straps every 5.4 um and M7, M8 and M9 straps every
10.8 um, with the widths unchanged. Grid-only trials on the first layout's
clock tree database, at the flow's default activity (92.6 mW at SS) and fed at
the bumps below, gave 2.7% on VDD with this grid and 4.9% with M8 and M9 at
21.6 um. The sign-off configuration now places the bumps on a 27 um grid (2.5
strap pitches) with the rails alternating, so that each rail has a bump every
54 um, and feeds each 16 um pad on the M9 straps of its rail under it. The
final stage reads the same points for its own estimate.

Hold buffers
------------

The first routed layout had 10,320 hold buffers, 5,855 of which drove scan
inputs alone. The chains were stitched by location, so neighbouring flops on a
chain often sat on different branches of the tree: the free clock, or one of
the 50 clock gates. The tree builder balances these branches only coarsely (85
ps of hold skew between a flop and a gate's clock pin at FF), and the direct
QN to SI path of each crossing needed buffers. Traced on the final layout, its
seven ``clk`` chains crossed from one branch to another at least 4,967 times
and the ``db_clk`` chain 112 times.

The chains now take each branch's flops together, in location order, and join
the branches nearest first. The ``clk`` chains cross branches 42 times in all,
and the 218-flop chain on ``db_clk`` 8 times. Chains 0 to 6 stay within one
flop of each other in length, chain 7 stays on ``db_clk``, and the floorplan
check passes on the final DEF.

On the RTL of commit 66aa403, the same changes gave 4,818 hold buffers, 395
of them on scan inputs alone. With commit fc0514a the placed ``clk`` slack
fell from -4.1 ps to -67.5 ps, which the clock tree stage repaired.

Results
-------

Sign-off was run with ``--only slack,electrical,clocks,ir,power`` and took 40
minutes. Every item of the five checks passed. The worst setup path in the
functional mode at SS runs from a P2 payload register through the sequence
adders into the P3 R2T more bit:

::

  PASS  electrical   13 of 13 items passed, 1198 s
  PASS  slack        36 of 36 items passed, 1200 s
  PASS  ir           2 of 2 items passed, 1512 s
        note: static, with ideal supplies: VDD at the 60 points of power.sources; VSS at the 75 points of power.sources
  PASS  clocks       16 of 16 items passed, 2405 s
  figures: power_mw=50.068 period_ns=1.25 setup_slack_ns=0.079444 hold_slack_ns=0.006734

  Startpoint: u_context_pipe.p2_payload[109]$_DFF_P_
  Endpoint: u_context_pipe.p3_r2t_more$_DFF_P_
                                          0.0794   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout
     - r03
   * - RTL
     - 66aa403
     - 8682365
   * - Cells after routing, fill and taps aside
     - 107,944
     - 101,892
   * - Hold buffers, all
     - 10,320
     - 2,987
   * - Hold buffers on scan inputs alone
     - 5,855
     - 359
   * - Cell area, utilization with taps and SRAMs
     - 16,365 um2, 62%
     - 15,840 um2, 61%
   * - SLVT cells
     - 909 (0.8%)
     - 2,613 (2.6%)
   * - Setup, functional mode at SS, TT and FF (sign-off)
     - +70.6, +270.5, +342.1 ps
     - +79.4, +258.2, +343.6 ps
   * - Setup, shift mode at SS, TT and FF (sign-off)
     - +921.5, +1022.9, +1077.7 ps
     - +960.2, +1052.8, +1103.7 ps
   * - Hold at SS, TT and FF, the same in both modes (sign-off)
     - +17.1, +13.5, +8.2 ps
     - +16.6, +13.5, +6.7 ps
   * - Clock latency at SS, skew, port skew, clock pin slew (sign-off)
     - 311.2, 41.3, 31.2, 24.0 ps
     - 337.7, 33.0, 18.7, 24.9 ps
   * - Grid pitch on M5 and M6, M7, M8 and M9
     - 10.8, 21.6, 43.2 um
     - 5.4, 10.8, 10.8 um
   * - Static drop on VDD and VSS (sign-off)
     - 17.5%, 17.3% (18 points a rail)
     - 1.52%, 1.41% (bumps)
   * - Static drop on VDD and VSS at SS (flow estimate)
     - 9.0%, 9.4%
     - 2.46%, 1.97%
   * - Power at the workload, TT, with 3 mW added to each SRAM (sign-off)
     - 49.7 mW
     - 50.1 mW, 42.7 of it in the SRAMs
   * - Global-route edges over the adjusted capacity, none over the real one
     - 96
     - 670
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Signal wire length
     - 961,852 um
     - 1,015,988 um
   * - Clock tree to GDS, wall time
     - 10.8 min
     - 12.8 min
   * - Whole flow, wall time and peak memory
     - not run as one
     - 14.0 min, 6.8 GB (routing)

The worst hold path, +6.7 ps at FF, ends on the scan input of
``u_eligibility.group[15].qp[5].head[15]``, which both modes time. The worst
drops are at the SRAMs at the two ends of the row: 10.7 mV on VDD at
``u_sram_cmd1`` and 9.9 mV on VSS at ``u_sram_r2t0``. The shift mode's setup
slack is 960 ps at SS, on the crossing bound of the doorbell FIFO. The scan
shift simulation passed on the final netlist, with every chain's length and
inversion as stitched, and so did the four-state reset simulation and the
fault runs of both.

Not run or not checked
----------------------

The whole sign-off was not run: DRC, LVS, equivalence, crossings, the
placement, grid, routing and antenna checks and the rest are open. Of the
project's own checks, the floorplan check's fault runs passed on the new
placement, and the placed netlist was proven equal to the RTL. The routed
netlist has not been proven equal to it. The flow's own drop estimate uses the
default activity, which gives about ten times the workload's logic power (72 mW
at SS against 7.3 mW at TT), and the SRAMs' power rests on their typical
view and the assumed 3 mW each, so every drop figure is an estimate. The
hand-off views were written, but no integrating level has read them yet.
