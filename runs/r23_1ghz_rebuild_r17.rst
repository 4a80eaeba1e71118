r23 The 1 GHz grade rebuilt on r17's settings
=============================================

After r18 to r22, the grade's settings went back to r17's (commit 8a0860b)
and ``make GRADE=coyote_txs_1ghz gds`` rebuilt it from synthesis at 8 threads.
Every stage repeated r17's figures, and the final DEF equalled r17's byte for
byte (MD5 1f57c0fe13c0b8e9f2ded2c2fcbbb02b): setup +1.1 ps and hold +12.0 ps in
the flow's final timing. Its whole sign-off is run r25.

Beside it, the 800 MHz grade was rebuilt from synthesis on the same commit's
stage scripts, and its final DEF equalled release 1.1's (run r11) byte for
byte (MD5 b3df04757511d4cdfda0a1633e287b39).
