r20 Useful skew within the 40 ps bound
======================================

The seventh run of the 1 GHz grade: as r18 (no delayed gates), with the tree
builder allowed 25 ps of useful skew (``-useful_skew 25``) under the skew bound
of 40 ps that both grades had used.

The builder spent none of it. It reported that it keeps 43 ps back for what
cells, legalizing and routing may add to a tree with skew on purpose, which
takes up the whole bound, and that a bound of about 53 ps would leave room
(CTS-0911). The tree and every stage result up to global routing equalled
r17's (clock tree -42.7 ps, global routing -16.2 ps), so the run was stopped
there.

Next run (r21): the grade's skew bound is a setting, raised to 55 ps with the
same 25 ps of useful skew. The sign-off still holds the port registers, which
are all the registers that sample ``rst_n``, to 50 ps of the mean arrival.
