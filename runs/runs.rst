Runs
====

Each run that decided something has a record beside this table. Slacks are at
the slow corner for ``clk`` in the functional mode unless the record says
otherwise; "(flow)" marks the flow's own timing on its extraction, the others
are the sign-off's. Area is the standard-cell area without the SRAMs. Runs r01
to r13 are of the 800 MHz grade and runs r14 to r32 of the 1 GHz grade, at
its 1.0 ns period, unless the stage names another. Runs r33 on are release
1.3's late changes, ``coyote_txs_eco`` (800 MHz) and ``coyote_txs_1ghz_eco``
(1 GHz), as each row names, runs r42 on release 1.4's compact derivative,
``coyote_txs_compact``, runs r47 on release 1.5's three levels laid out
from the changed copy, and runs r50 on release 1.6's, as each row names.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - r01
     - f68da75
     - synthesis
     - (estimate met)
     - 
     - 
     - 
     - 
     - 13,286 um2
   * - r02
     - e656f42
     - placement
     - +30.4 ps
     - 0
     - not repaired
     - 
     - 
     - 13,097 um2 at synthesis
   * - r03
     - 053c743
     - GDS
     - +79.4 ps
     - 0
     - +6.7 ps at FF
     - 0
     - 0
     - 15,840 um2
   * - r04
     - 053c743
     - whole sign-off
     - +79.4 ps
     - 0
     - +6.7 ps at FF
     - 0
     - 0
     - 15,840 um2
   * - r05
     - 2ecec0b
     - whole sign-off
     - +80.8 ps
     - 0
     - +12.3 ps at FF
     - 0
     - 0
     - 15,983 um2
   * - r06
     - 98f06a6
     - release sign-off
     - +80.8 ps
     - 0
     - +12.3 ps at FF
     - 0
     - 0
     - 15,983 um2
   * - r07
     - a02b2a3
     - release sign-off
     - +80.8 ps
     - 0
     - +12.3 ps at FF
     - 0
     - 0
     - 15,983 um2
   * - r08
     - a02b2a3
     - power split of r07's sign-off run
     - +80.8 ps
     - 0
     - +12.3 ps at FF
     - 0
     - 0
     - 15,983 um2
   * - r09
     - 200fbc9, 941da05
     - power check on two trial layouts
     - +60.8 ps, +75.6 ps (flow)
     - 0
     - +12.2 ps, +12.1 ps at FF (flow)
     - 0
     - 0
     - 16,388 um2, 15,226 um2 (flow)
   * - r10
     - e372631
     - whole sign-off
     - +86.9 ps
     - 0
     - +12.0 ps at FF
     - 0
     - 0
     - 14,923 um2
   * - r11
     - da0bd22
     - release sign-off
     - +86.9 ps
     - 0
     - +12.0 ps at FF
     - 0
     - 0
     - 14,923 um2
   * - r12
     - da0bd22
     - whole sign-off
     - +86.9 ps
     - 0
     - +12.0 ps at FF
     - 0
     - 0
     - 14,923 um2
   * - r13
     - f03b23d
     - release sign-off
     - +86.9 ps
     - 0
     - +12.0 ps at FF
     - 0
     - 0
     - 14,923 um2
   * - r14
     - caae5cf
     - global routing (1 GHz grade), stopped
     - -58.0 ps
     - -5,488 ps
     - +10.1 ps at FF (flow)
     - 0
     - 
     - 12,099 um2 at floorplan
   * - r15
     - b1ed320
     - final, then clock tree to final again (r15b)
     - +1.9 ps (flow); -7.8 ps sign-off (r15b)
     - 
     - +12.7 ps at FF (flow)
     - 0
     - 0
     - 
   * - r16
     - e972950
     - final
     - -4.2 ps (flow)
     - -15.7 ps
     - +12.9 ps at FF (flow)
     - 0
     - 0
     - 
   * - r17
     - e972950
     - final
     - +1.1 ps (flow); -0.25 ps sign-off
     - 0
     - +12.0 ps at FF (flow)
     - 0
     - 0
     - 
   * - r18
     - e972950
     - ECO, stopped in round 4
     - +0.1 ps (flow)
     - 0
     - +12.1 ps at FF (flow)
     - 0
     - 0
     - 
   * - r19
     - e972950
     - final
     - -0.1 ps (flow)
     - 
     - +12.4 ps at FF (flow)
     - 0
     - 0
     - 
   * - r20
     - 8a0860b
     - clock tree, stopped
     - -42.7 ps (flow)
     - 
     - 
     - 
     - 
     - 
   * - r21
     - 8a0860b
     - clock tree, stopped
     - -60.3 ps (flow)
     - 
     - 
     - 
     - 
     - 
   * - r22
     - 8a0860b
     - final
     - -13.1 ps (flow)
     - 
     - 
     - 0
     - 0
     - 
   * - r23
     - 8a0860b
     - GDS (r17 rebuilt, 800 MHz grade rebuilt)
     - +1.1 ps (flow)
     - 0
     - +12.0 ps at FF (flow)
     - 0
     - 0
     - 
   * - r24
     - 8a0860b
     - global routing, stopped
     - -65.4 ps (flow)
     - 
     - 
     - 
     - 
     - 
   * - r25
     - 8a0860b
     - whole sign-off of r23
     - -0.25 ps
     - -0.25 ps
     - +11.6 ps at FF
     - 0
     - 0
     - 15,127 um2
   * - r26
     - 41dad55
     - final
     - +5.8 ps (flow)
     - 0
     - +12.3 ps at FF (flow)
     - 0
     - 0
     - 
   * - r27
     - 7844fe0
     - GDS (1 GHz grade)
     - +7.0 ps (flow)
     - 0
     - +12.0 ps at FF (flow)
     - 0
     - 0
     - 
   * - r28
     - 2c1d9c6
     - whole sign-off of r27
     - +10.1 ps
     - 0
     - +11.8 ps at FF
     - 0
     - 0
     - 15,117 um2
   * - r29
     - 010ee7a
     - release sign-off (1 GHz grade), own checks 4 of 8
     - +10.1 ps
     - 0
     - +11.8 ps at FF
     - 0
     - 0
     - 15,117 um2
   * - r30
     - 79e1533
     - CI, 12 of 12 in 719 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - r31
     - e9af1d6
     - release sign-off (1 GHz grade), own checks 8 of 8
     - +10.1 ps
     - 0
     - +11.8 ps at FF
     - 0
     - 0
     - 15,117 um2
   * - r32
     - e9af1d6
     - CI, 12 of 12 in 522 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - r33
     - 2eba7a6
     - late changes routed, both levels (flow)
     - +74.0 ps (800 MHz), +6.7 ps (1 GHz) (flow)
     - 0
     - +12.3 ps, +12.1 ps (flow)
     - 0
     - 0
     - 
   * - r34
     - a07fe9f
     - whole sign-off, 800 MHz change, stopped after 16 checks passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - r35
     - 2eba7a6
     - whole sign-off, 1 GHz change, SIGNOFF PASS
     - +8.4 ps
     - 0
     - +11.85 ps at FF
     - 0
     - 0
     - 15,166 um2
   * - r36
     - 2eba7a6
     - whole sign-off, 800 MHz change, FAIL on one slew
     - +85.4 ps
     - 0
     - +11.99 ps at FF
     - 0
     - 0
     - 14,966 um2
   * - r37
     - 6dc3d7e
     - whole sign-off, 1 GHz change, SIGNOFF PASS, recorded
     - +9.0 ps
     - 0
     - +11.85 ps at FF
     - 0
     - 0
     - 15,167 um2
   * - r38
     - 6dc3d7e
     - whole sign-off, 800 MHz change, SIGNOFF PASS, recorded
     - +85.4 ps
     - 0
     - +11.99 ps at FF
     - 0
     - 0
     - 14,967 um2
   * - r39
     - 25c91d5
     - release sign-off of both late changes, 20 of 20 steps
     - +85.4 ps, +9.0 ps
     - 0
     - +11.99 ps, +11.85 ps at FF
     - 0
     - 0
     - 14,967 um2, 15,167 um2
   * - r40
     - 0da14cd
     - CI, 20 of 20 in 658 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - r41
     - 9744ff9
     - CI, 20 of 20 in 559 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - r42
     - 0192156
     - compact derivative, floorplan trials A, B and C at global routing
     - +49.8, +46.9, +59.6 ps (flow)
     - 0
     - +10.1, +10.1, +10.0 ps at FF (flow)
     - none
     - 
     - 
   * - r43
     - 0192156, 7aba0e6
     - compact derivative, whole sign-off, SIGNOFF PASS, recorded
     - +95.5 ps
     - 0
     - +11.71 ps at FF
     - 0
     - 0
     - 15,099 um2
   * - r44
     - 9dd82c4
     - CI, 24 of 24 in 585 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - r45
     - 68e7705
     - release sign-off of the compact derivative, 8 of 8 steps
     - +95.5 ps
     - 0
     - +11.71 ps at FF
     - 0
     - 0
     - 15,099 um2
   * - r46
     - 68e7705
     - CI, 24 of 24 in 531 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - r47
     - 89fa025
     - 800 MHz level laid out afresh, final (flow)
     - +59.8 ps (flow)
     - 0
     - +12.1 ps at FF (flow)
     - 0
     - 0
     - 
   * - r47
     - 89fa025
     - 1 GHz level laid out afresh, final (flow)
     - +2.2 ps (flow)
     - 0
     - +12.6 ps at FF (flow)
     - 0
     - 0
     - 
   * - r47
     - 89fa025
     - compact derivative laid out afresh, whole sign-off, SIGNOFF PASS
     - +82.4 ps
     - 0
     - +12.64 ps at FF
     - 0
     - 0
     - 15,176 um2
   * - r48
     - f109c3a
     - 800 MHz level, whole sign-off at the release bars, SIGNOFF PASS
     - +72.8 ps
     - 0
     - +11.77 ps at FF
     - 0
     - 0
     - 14,963 um2
   * - r48
     - f109c3a
     - 1 GHz level, whole sign-off at the release bars, SIGNOFF PASS at the second run
     - +1.8 ps
     - 0
     - +12.72 ps at FF
     - 0
     - 0
     - 15,204 um2
   * - r48
     - f109c3a
     - compact derivative, whole sign-off at the release bars, SIGNOFF PASS
     - +82.4 ps
     - 0
     - +12.64 ps at FF
     - 0
     - 0
     - 15,176 um2
   * - r49
     - 87a6b69
     - CI, 20 of 20 in 1,537 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - r50
     - a040c4e
     - 800 MHz level, final stage (flow)
     - +53.6 ps
     - 0
     - +13.1 ps at FF
     - 0
     - 0
     - 14,805 um2
   * - r50
     - a040c4e
     - 1 GHz level, final stage (flow); reset tree not built
     - -3.5 ps
     - -26.9 ps
     - +12.1 ps at FF
     - 0
     - 0
     - 
   * - r50
     - 1c5f038
     - 1 GHz level, final stage (flow), reset tree mended
     - +1.4 ps
     - 0
     - +12.5 ps at FF
     - 0
     - 0
     - 15,069 um2
   * - r50
     - a040c4e
     - compact derivative, final stage (flow), release 1.5's settings; 5.753 mW of standard cells
     - +58.7 ps
     - 0
     - +13.6 ps at FF
     - 0
     - 0
     - 
   * - r50
     - 9c275fe
     - compact power trials A, B, C (flow): 5.708, 5.652, 5.653 mW
     - +19.4, +105.5, +105.3 ps
     - 0
     - +12.6, +12.1, +12.1 ps
     - 0
     - 0
     - 
   * - r50
     - cab69ac
     - compact power trial D (flow): 5.584 mW
     - +34.5 ps
     - 0
     - 
     - 0
     - 0
     - 
   * - r51
     - 9c275fe
     - 800 MHz level, whole sign-off at the release bars, SIGNOFF PASS at the second run
     - +67.9 ps
     - 0
     - +13.22 ps at FF
     - 0
     - 0
     - 14,805 um2
   * - r51
     - 9c275fe
     - 1 GHz level, whole sign-off at the release bars, SIGNOFF PASS
     - +3.9 ps
     - 0
     - +12.59 ps at FF
     - 0
     - 0
     - 15,069 um2
   * - r51
     - cab69ac
     - compact derivative, whole sign-off at the release bars, SIGNOFF PASS at the second run
     - +43.2 ps
     - 0
     - +11.6 ps at FF
     - 0
     - 0
     - 
   * - r52
     - cab69ac
     - CI, 19 of 20 in 1,987 s (change-proofs failed)
     - 
     - 
     - 
     - 
     - 
     - 
