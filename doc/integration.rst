Coyote-TXS integration notes
============================

Coyote-TXS is delivered as a hard block, ``coyote_txs``, flat with one level.
The NIC carries two, one for each 200 Gb/s port. You place each instance with
its south edge facing the north edge of its port's transmit engine and its
west edge toward the host interface and the clock sources. Its ports, formats
and registers are defined in Coyote-TXS interface.

Views
-----

All views are built by the project's Makefile from the routed database, and
come with the pin-order file and the run records.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - View
     - Content
     - Versions
   * - GDS
     - routed layout with the standard cells merged
     - one
   * - LEF
     - outline, pins, obstructions, ``VDD`` and ``VSS`` on M9
     - one
   * - Liberty
     - timing and power of the routed block at its pins
     - SS, TT and FF, mode ``func``
   * - netlist
     - final Verilog netlist with scan chains and clock tree
     - one
   * - SPEF
     - parasitics extracted from the routed layout
     - maximum and minimum RC
   * - SDC
     - clocks, port budgets, case analysis on ``scan_en``
     - modes ``func`` and ``shift``

The kit has no layout for ``fakeram_256x64``, so the GDS holds each of the
eight macros as an empty cell of that name, and your merge must supply it. The
macro's timing view is typical-only, so figures on paths through it are
estimates. The Liberty arcs are not affected, because each port goes straight
to or from a register.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Port
     - Mode ``func``
     - Mode ``shift``
     - Notes
   * - ``clk``
     - 800 MHz
     - 100 MHz
     - core clock
   * - ``db_clk``
     - 500 MHz
     - 100 MHz
     - asynchronous to ``clk``
   * - ``rst_n``
     -
     -
     - synchronous to ``clk``, active low
   * - ``db_rst_n``
     -
     -
     - synchronous to ``db_clk``, active low

Treat the two clocks as asynchronous. The block synchronizes its one crossing
itself. It has no reset synchronizer, so each reset must reach its pin
synchronous to its own clock. The clocks must run during reset, and one cycle
of reset is enough. Each domain may be reset alone. The edge at which each
ready rises afterwards is given in Coyote-TXS interface, section Resets.

The port budgets of Coyote-TXS interface, section Ports, count from the mean
clock arrival at the block's port registers. When you balance the clock to
this block, include its insertion delay, which the Liberty gives.

In functional operation ``scan_en`` is held at 0. In ``shift`` both clocks
run at 100 MHz and the eight chains run from ``scan_in`` to ``scan_out``.
Chains 0 to 6 are on ``clk`` and chain 7 is on ``db_clk``. The chain lengths
are given in the run records once the chains are stitched.

Pins
----

The clocks, resets and doorbell port are on the west edge, on M4 and M6. The
trace and scan ports are on the north edge, and the event and descriptor buses
on the south edge, both on M5 and M7. The east edge has no pins. The positions
are in the LEF.

South-edge pin order
~~~~~~~~~~~~~~~~~~~~

The south edge follows the transmit engine's own port list. The table gives
the transmit engine's north-edge pins, west to east, facing this block. The
receive-event path comes first and the descriptor path after it. The pin-order
file ``flow/coyote_txs/pin_order.txt`` carries the same order, and the
floorplan places the south pins from it.

.. list-table::
   :header-rows: 1
   :widths: 15 40 20 25

   * - Position
     - Pin
     - Direction at Coyote-TXS
     - Path
   * - 1
     - ``evt_valid``
     - in
     - receive event
   * - 2
     - ``evt_ready``
     - out
     - receive event
   * - 3
     - ``evt_credit``
     - out
     - receive event
   * - 4 to 131
     - ``evt_data[0]`` to ``evt_data[127]``
     - in
     - receive event
   * - 132
     - ``desc_valid``
     - out
     - descriptor
   * - 133
     - ``desc_ready``
     - in
     - descriptor
   * - 134 to 389
     - ``desc_data[0]`` to ``desc_data[255]``
     - out
     - descriptor

Power
-----

The block's only power pins are its ``VDD`` and ``VSS`` stripes on M9, and
your grid must connect to each of them. Inside the block, signals use M1 to M7
and M8 and M9 carry power alone, so route no chip signal across the block.

The block is signed off at a static IR drop of at most 3% of the supply on
each rail, measured from its M9 pins (Coyote-TXS specification, section Power
grid). Drops in series add, so the block's share is part of the chip's
budget. Your grid must deliver the supply to the block's M9 pins within the
chip's limit less the block's 3%. The block's power at the workload comes from
its run records.

Rules for the neighbours
------------------------

The block relies on its neighbours for the rules below. Each is defined in
full in Coyote-TXS interface, in the section named.

The TCP receive engine:

- holds 16 R2T credits after each core reset of the block, spends one on each
  R2T event and gets one back in each cycle in which ``evt_credit`` is high
  (section R2T). Its count must be reset with the block's core reset.
- keeps R2Ts beyond its credits, in order, and sends other events past them.
  An R2T sent without a credit is dropped and sets bit 3 of ``ERROR``.
- coalesces ACKs so that ACK, R2T and configuration events together arrive at
  most once per four cycles while descriptors stream at full rate. More events
  are accepted, but they lower the descriptor rate.

The transmit engine can hold ``desc_ready`` low at any time. The throughput
target covers minimum capsules at 200 Gb/s when each capsule goes in a TCP
segment of its own (Coyote-TXS specification, section Throughput and traffic
mix).

The host interface and the host software:

- give an absolute SQ tail in each doorbell, below ``sq_size``, and post no
  more commands than the SQ has free slots (section Doorbells).
- do not post to an SQ slot, or reuse its buffer, until that slot's previous
  command has completed (section Completion).
- write a QP's context and enable it before ringing its doorbell. After a core
  reset every QP is disabled and waiting doorbells are discarded, so you enable
  each QP and ring it again (section Resets).
- reuse a QP for a new connection by disabling it, rewriting its context,
  enabling it and then ringing its doorbell (section QP control and queue
  state).
