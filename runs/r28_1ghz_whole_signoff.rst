r28 Whole sign-off of the 1 GHz grade
=====================================

``make GRADE=coyote_txs_1ghz signoff-run SIGNOFF_FLAGS=--record`` on commit
2c1d9c6, on the layout of run r27, with nothing in ``signoff/pending``. It
took 23 minutes beside the views of both grades.

Verdict: SIGNOFF PASS, 28 checks passed and 6 not applicable (frozen,
antenna, rebuilt, levels, faults, record). It wrote the grade's 15 figures
to ``runs/signoff.csv`` beside the 800 MHz grade's rows, which it left as
they were.

.. list-table:: Figures of run r28
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack, ``func``, SS / TT / FF
     - +10.1 / +112.4 / +165.1 ps; the worst at SS ``rst_n`` into the
       enable of ``u_eligibility.group[2]``'s gate
   * - setup slack, ``shift``, SS / TT / FF
     - +699.7 / +777.3 / +817.2 ps
   * - hold slack, both modes, SS / TT / FF
     - +32.0 / +19.1 / +11.8 ps
   * - output setup and hold at SS
     - +98.0 ps (``evt_ready``), +85.8 ps
   * - clock latency on the mean, ``clk`` at SS / TT / FF
     - 317.8 / 235.5 / 189.0 ps
   * - clock latency on the mean, ``db_clk`` at SS / TT / FF
     - 107.9 / 79.3 / 63.0 ps
   * - port skew, ``clk`` at SS / TT / FF (limit 50 ps)
     - 25.0 / 15.3 / 10.4 ps, over 2,533 port registers
   * - clock slew at TT (limit 60 ps)
     - 24.4 ps
   * - power on the workload at TT
     - 60.52 mW: SRAMs 53.04 mW (3.75 mW each assumed), clock 1.87 mW,
       flops 2.26 mW, other logic 3.35 mW, leakage 1.32 mW
   * - static drop, VDD / VSS (limit 3%)
     - 1.80% (12.6 mV) / 1.07%
   * - cells: synthesis, logic, placed
     - 74,863 and 8 SRAMs, 74,593, 90,091
   * - cell area, utilization
     - 15,117 um2, 58.6%
   * - wire
     - 929,103 um, none on M1, M8 or M9
   * - bench, coverage, mutants
     - 12 of 12 entries with the grade's ``+period_ns=1.0``, 4.00 cycles a
       descriptor and 6 cycles event to eligible, 22.4 s of simulation;
       100% of 641 lines and 252 branches; 28 of 30 and 18 of 20
   * - gate-level simulation, equivalence, RTL match
     - 24 of 24; passed; passed
   * - DRC, LVS
     - no marker of 258 rules; passed on traced metal

Hold at FF reads +11.84 ps here, where the flow's own timing repaired it to
+12.0 ps.
