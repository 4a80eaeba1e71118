Runs
====

Each run that decided something has a record beside this table. Slacks are at
the slow corner for ``clk`` in the functional mode unless the record says
otherwise. Area is the standard-cell area without the SRAMs.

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
