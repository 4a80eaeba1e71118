r19 Gate clocks delayed in the ECO
==================================

The sixth run of the 1 GHz grade (commit e972950): as r18, with
``delay_late_gates`` in the ECO, which put one ``BUFx4`` before the clock pin
of each gate whose enable stayed under the 8 ps floor, once a gate. The
stages up to routing gave r17's results again.

.. list-table:: ECO rounds, worst setup at SS and hold at FF
   :header-rows: 1

   * - Round
     - Setup
     - Hold
     - Gates delayed before the round
   * - 0 (routed)
     - -0.2 ps
     - +9.8 ps
     -
   * - 1
     - -8.1 ps
     - +8.4 ps
     - 11
   * - 2
     - -5.8 ps
     - +11.9 ps
     - 4
   * - 6
     - -0.1 ps
     - +12.4 ps
     - 18 in all

The gates' enables rose to +0.9 ps after the first round, but a descriptor
FIFO entry gate and the P1 gate among the delayed ones took the time from
their registers' paths: P3 write data into ``u_descriptor_fifo.desc_data``
fell to -8.1 ps, and the rounds then traded one class against the other. The
run ended at -0.1 ps with six rounds spent. The mechanism was taken out again.

Next run (r20): the tree builder may spend useful skew (``-useful_skew 25``
within the 40 ps bound on all skew), so that the skew is planned with every
path in view rather than added at the gates afterwards.
