r42 Floorplan trials of the compact derivative at global routing
================================================================

``make GRADE=coyote_txs_compact FLOOR_TRIAL=a route``, and the same for
``b`` and ``c``, at commit 0192156, 4 threads each, three side by side. A
trial adds the settings of ``flow/coyote_txs_compact/trials/NAME.tcl`` to the
level's, builds in ``build/coyote_txs_compact_trial_NAME`` and stops after
global routing and its repair. Each trial was built twice, from two empty build folders,
with the same figures. The maps and pictures are ``make
GRADE=coyote_txs_compact FLOOR_TRIAL=NAME congestion-map``, and the placement
figures ``flow/unit_regions.py`` on each trial's global-route DEF.

The entry bar for detailed routing: no overflow, and setup at SS no worse than
-20 ps after global routing's repair (design review finding 1.4-2).

All three trials synthesize the changed copy to the same netlist (74,184
cells, 12,021.5 um2), make the same 136 spare groups with 45 flops
(137.4 um2), and swap 19,596 flops for scan flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
   * - Die
     - 244.512 x 122.040 um, 29,840 um2, 2.00
     - 238.194 x 125.280 um, 29,841 um2, 1.90
     - as B
   * - Core, sites by rows
     - 4,448 by 436
     - 4,331 by 448
     - as B
   * - Channels
     - 26.58 um, 0.10 um left east
     - 25.02 um, 0.05 um left east
     - as B
   * - Placement density
     - 0.70
     - 0.70
     - 0.64
   * - Floorplan figure
     - 62.38%
     - 62.35%
     - 62.35%
   * - Setup at SS after global routing, before its repair
     - -1.9 ps, 1 endpoint
     - +20.3 ps
     - +9.3 ps
   * - Hold at FF, before repair
     - -17.9 ps, 11 endpoints
     - -7.6 ps, 4 endpoints
     - +1.6 ps
   * - Gcell edges over the adjusted capacity, before repair
     - 2,783 (2,846 tracks)
     - 2,512 (2,648)
     - 286 (288)
   * - Setup at SS after repair
     - +49.8 ps
     - +46.9 ps
     - +59.6 ps
   * - Hold at FF after repair
     - +10.1 ps
     - +10.1 ps
     - +10.0 ps
   * - Gcell edges over the adjusted capacity, after repair
     - 2,574 (2,641 tracks)
     - 2,508 (2,605)
     - 195 (195)
   * - Overflow
     - none
     - none
     - none
   * - ``shift`` setup after repair
     - +953.6 ps (before)
     - +944.3 ps (before)
     - +963.6 ps (before)
   * - Array registers, centre and middle 90% in x
     - x 99.1 um, 17.1 to 201.5
     - x 94.4 um, 15.4 to 198.6
     - x 138.9 um, 30.1 to 227.9
   * - Pipeline registers, centre
     - (166.2, 32.3)
     - (163.7, 35.2)
     - (97.4, 30.3)
   * - Cell fill of the north tiles, west to east
     - 61.5, 66.8, 66.5, 57.3%
     - 61.6, 66.0, 66.8, 57.6%
     - 66.5, 56.7, 62.4, 60.8%

Worst slack by path class after global routing's repair, in ps, with the
worst endpoint:

.. list-table::
   :header-rows: 1

   * - Class
     - A
     - B
     - C
   * - P2 to P3
     - +49.8, ``p3_cmd_more``
     - +46.9, ``p3_cmd_more``
     - +59.6, ``p3_r2t_more``
   * - other registers
     - +57.3, ``p3_wdata[329]``
     - +74.9, ``p3_wdata[31]``
     - +62.6, ``p3_wdata[346]``
   * - reset to gate enables
     - +79.3, array group 13
     - +101.3, array group 13
     - +68.7, array group 3
   * - input ports
     - +75.9, ``evt_valid``
     - +65.3, ``evt_valid``
     - +108.3, ``evt_data[124]``
   * - output ports
     - +166.5, ``desc_data[18]``
     - +150.0, ``evt_credit``
     - +105.2, ``desc_data[161]``
   * - reset to registers
     - +192.9
     - +175.9
     - +122.7
   * - arbiter
     - +146.0
     - +181.8
     - +204.1

At placement, before the clock tree (ideal clocks, no wires' RC), P2 to P3
read -75.5 ps in A (20 endpoints), +8.9 ps in B and -16.4 ps in C (1
endpoint); the tree and the repair after global routing took each above
+45 ps.

Reading the maps and pictures
-----------------------------

- A and B: the gcells over capacity stand in vertical stripes, up to four
  tracks over, from the macro row's top to about two thirds of the height,
  and down the pin edge of one SRAM to the south edge: in A over
  ``u_sram_conn1`` and ``u_sram_conn2`` (x 104 to 140 um), in B over
  ``u_sram_r2t1`` and ``u_sram_conn0`` (x 58 to 104 um) and down the pin
  edge of ``u_sram_conn1``. In both, placement at 0.70 put the array's
  registers west of the middle and the pipeline's east of it; the stripes
  are vertical wires between the array and the pipeline's band and SRAM
  pins. Which nets make each stripe was not traced. The extra 3.2 um of
  height of B against A changed the figures by a few per cent only.
- C: the density at 0.64, just above the start's fill of 60.9% of the free
  area, spread the array over the whole width with the arbiter inside it,
  and the pipeline under it beside the SRAMs. The over-capacity gcells fell
  to 195 edges, one track over each: a short line along the pin edge of
  ``u_sram_conn2`` down to the south edge, and a few scattered above.

Decision: trial C's settings become the level's (``config.tcl`` at commit
0192156) and go on to detailed routing (run r43). No reserve outline was
needed, so none was laid out. The channel width was not a trial variable,
since with the row's width and the core's fixed it only moves spare width to
the east end (Coyote-TXS compact derivative: floorplan, section Macro row).

.. image:: ../doc/images/trial_b_compact_congestion.png
   :alt: Congestion after global routing, trial B
