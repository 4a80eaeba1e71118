r21 Useful skew under a 55 ps bound
===================================

The eighth run of the 1 GHz grade: as r20, with the grade's skew bound raised
to 55 ps (setting ``cts_max_skew``) and 25 ps of useful skew.

The builder again spent no skew on purpose, now for another reason: hold at a
clock gate or a port is not checked or cannot be mended (CTS-0925), and the
array's gates are where the time is wanted. With the wider bound the tree came
out worse: the mean latency at SS rose from 350.2 to 366.9 ps, the SRAMs were
clocked up to 67.6 ps after the mean, and setup at the clock tree stage fell
to -60.3 ps (r17: -42.7 ps). The run was stopped there and both settings went
back to r17's: a bound of 40 ps and no useful skew.

Next run (r22): the reset's port buffer, which the flow keeps through the
repairs and which drives the tree's root net across the core, is sized for it
(``BUFx16f`` in SLVT in place of the ``BUFx6f`` that port buffering chose). On
r16's worst path repair had put an inverter straight after it.
