r50 Release 1.6: grants made up for one streaming QP, three levels laid out afresh
==================================================================================

One QP streaming alone beside events within the budget did not keep one
descriptor in four cycles. This run found the cause, mended it in the changed
copy of the RTL (``eco/rtl_pacing.patch``), laid out the three levels that
carry release 1.5's function afresh, and ran four power trials of the compact
derivative. The 800 MHz levels ran at 4 threads and the 1 GHz level
at 8, from the build folders of release 1.5.

The defect
----------

A probe bench (not committed) set up QP A with 500 capsules posted and QP B
idle, and sent an ACK for B every N cycles once A streamed. Cycles per
descriptor of A over 2,400 cycles:

.. list-table::
   :header-rows: 1

   * - ACKs every
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - release 1.5, one QP
     - 4.01
     - 4.99
     - 4.50
     - 4.20
     - 4.00
     - 4.50
   * - release 1.6, one QP
     - 4.01
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00
   * - release 1.5 and 1.6, two or four QPs
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00
     - 4.00

The same holds with the ACKs for A itself and with A streaming the H2CData
PDUs of one R2T burst (4.99, 4.48, 4.19, 4.50 before; 3.99 to 4.00 after).

A trace of the arbiter at ACKs every 5 cycles shows the cause. The ACK is
uncontended and issues in the slot of A's granted build, which issues three
cycles after its grant. The next grant comes on time, so two builds of A are
in flight, and A is masked until the older one's P3. Its raised request is
then sampled and resolved two cycles later, so the third grant comes six
cycles after the second, with two tokens held and one lost:

::

  cycle 705 capture, 709 build issued and capture, 711 build issued
  cycle 712 P3 of the first build (done), 713 request offered, 714 sampled
  cycle 715 capture: grants 705, 709, 715, 719, 725 (spacing 4, 6, 4, 6)

The fix offers the QP again in the cycle after the older build's P3 when its
update leaves it requesting with the more bit set (``follow_valid``), and
lets any QP that the groups resolve go first. The grants then come at 705,
709, 713.

The bench run ``stream_beside_acks`` holds each case to at least 99
descriptors in 400 cycles. On release 1.5's RTL it fails all 16 cases (80, 88,
96 and 88 descriptors at spacings 5, 6, 7 and 9); on the changed copy it
passes at 1.25 and 1.0 ns (100, 99, 100, 99). The twelve bench entries pass
on the changed copy, and ``make GRADE=coyote_txs_eco bench-faults`` catches 24
of 24 planted faults in 56 s, the two new ones with
``capsules, ACKs for QP 141 every 5 cycles: 80 descriptors in 400 cycles``
and the same line for H2CData PDUs.

The layouts
-----------

.. list-table:: Final stage of the flow
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Cell area
   * - ``coyote_txs_eco``
     - +53.6 ps
     - +13.1 ps
     - 20,538 um2
   * - ``coyote_txs_1ghz_eco``, first
     - -3.5 ps (10 ends)
     - +12.1 ps
     - 20,811 um2
   * - ``coyote_txs_1ghz_eco``, reset tree mended
     - +1.4 ps
     - +12.5 ps
     - 20,802 um2
   * - ``coyote_txs_compact``, release 1.5's settings
     - +58.7 ps
     - +13.6 ps
     - 20,655 um2

The 1 GHz level's first layout missed on ten reset paths into clock gate
enables of ``u_r2t_wait``, its binding class since release 1.2, and six ECO
rounds left -3.5 ps, with no cell changed after the second. The path ran
through ten inverters and buffers of the repairs from the port to the gate::

  rst_n (in) ... rebuffer4508 ... rebuffer4410 ... _098945_ (OR2x6)
  u_r2t_wait.entry[5].u_gate.u_icg/ENA   -3.53 slack (VIOLATED)

The planned reset tree had not been built. Its log read ``reset: 2 buffers
and inverters taken out, 0 sinks lead to gate enables, 1 to registers``:
repair had sized the third inverter of the port's chain to
``CKINVDCx5p33``, which the walk took for a sink. A trial that let the ECO
pay more area for time ended at -4.8 ps and was dropped. The walk now passes
clock inverters where the level sets ``reset_tree_through_clock_inverters``,
and the stage stops when the walk reaches no gate enable. On the same
placement the old walk stops the stage, and the new one takes out 214 cells
and builds 132 leaves under 6 columns. Release 1.2's placement also stops its
walk at a clock inverter (97 gate sinks found, 351 with the setting), so the
frozen grade keeps the old walk and rebuilds release 1.2.

The compact derivative's power
------------------------------

Release 1.4 set the derivative's power on the workload at TT at most
release 1.3's 48.31 mW in all and 5.65 mW of standard cells. The layout with
release 1.5's settings gave 48.290 and 5.753 mW (``signoff run --only
power``). Two changes were tried first, each on a full layout in a trial folder of
its own (``flow/coyote_txs_compact/trials/power_a.tcl`` and
``power_b.tcl``), and judged by the same power check:

- A: the ECO first sizes cells down for power on the extracted wires
  (``repair_timing -recover_power``), keeping 20 ps of setup slack, since
  the level closed with +58.7 ps that the timing repair buffers had bought.
- B: the clock tree's leaf clusters take up to 30 sinks within 60 um, the
  setting that release 1.1's trial 3 measured at -0.08 mW on the clock
  group, since the tree above the leaves had grown by 0.106 mW in release
  1.5's layout.

.. list-table:: Standard-cell power on the workload at TT, mW
   :header-rows: 1

   * - Group
     - release 1.5's settings
     - A
     - B
   * - clock leaf buffers
     - 0.691
     - 0.691
     - 0.683
   * - clock buffers above the leaves
     - 0.698
     - 0.699
     - 0.596
   * - timing repair buffers
     - 0.679
     - 0.648
     - 0.687
   * - hold buffers
     - 0.233
     - 0.233
     - 0.199
   * - other combinational cells
     - 1.238
     - 1.232
     - 1.246
   * - leakage
     - 0.171
     - 0.160
     - 0.178
   * - standard cells
     - 5.753
     - 5.708
     - 5.652
   * - in all
     - 48.290
     - 48.246
     - 48.180
   * - setup at SS, flow
     - +58.7 ps
     - +19.4 ps
     - +105.5 ps

Both gain, in different groups: A on the repair buffers and leakage, B on
the tree above the leaves and on hold buffers. The third attempt, C, took
both into the level's own settings and gave 48.180 and 5.653 mW, 0.003 mW
over the bar: beside B's tree the power round overshot its margin and was
taken back, so only B's gain stood::

  [INFO RSZ-9930] The repair is taken back (WNS 18.703, TNS -2.9, area -0.9%):
  it saved no area, or it cost slack.

Trial D (``power_d.tcl``) keeps 40 ps in the power round on top of C. The
round is kept (13,282 nets routed again), setup ends at +34.5 ps in the
flow, and the power check reads 48.111 mW in all and 5.584 mW of standard
cells, under both bars:

.. list-table:: Trials C and D, mW
   :header-rows: 1

   * - Group
     - C
     - D
   * - clock leaf and upper buffers
     - 1.279
     - 1.277
   * - timing repair buffers
     - 0.687
     - 0.654
   * - other combinational cells
     - 1.246
     - 1.230
   * - leakage
     - 0.178
     - 0.162
   * - standard cells
     - 5.653
     - 5.584
   * - in all
     - 48.180
     - 48.111
   * - setup at SS, flow
     - +105.3 ps
     - +34.5 ps

The level takes D's settings (commit cab69ac) and is laid out with them for
its sign-off (run r51).

Not run here: the release bars on any level (run r51). Each trial was judged
by the power check alone, with the flow's own timing.
