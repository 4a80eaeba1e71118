Coyote-TXS specification
========================

Coyote-TXS schedules the transmit work of 256 NVMe/TCP queue pairs (QPs) onto
one 200 Gb/s port. Each QP is one TCP connection to a target. The host posts
commands to the QP's submission queue (SQ) and rings a doorbell with the new SQ
tail. The TCP receive engine passes on the target's ACKs, R2Ts and completions
as events. From these the block keeps, for each QP, whether its next PDU may
be sent, picks one eligible QP every four cycles and sends the transmit engine
a descriptor for a command capsule or an H2CData PDU.

The block is one flat level, ``coyote_txs``, of about 50,000 cells (estimate)
and eight ``fakeram_256x64`` macros on ASAP7. It runs on a core clock ``clk`` at
800 MHz and a doorbell clock ``db_clk`` at 500 MHz. The ports, formats and
registers that you see from outside are defined in Coyote-TXS interface.

Operation
---------

To bring up a QP you write its connection context and command data context
with configuration writes, then enable it through its QP control word. From
then on you ring its doorbell whenever you post commands. The QP requests the
command class while it has a posted command, queue-depth credit and a send
window that covers a capsule. It requests the R2T class while an R2T burst is
open and the window covers the shortest H2CData PDU that the burst allows,
which carries at least one byte (Coyote-TXS interface, section Scheduling).

The arbiter grants one QP and class at a time. Each grant becomes a build in
the context pipeline, which sends the descriptor and advances the QP's
sequence number, SQ head, credit and burst. ACKs move the window, completions
return credit and R2Ts open bursts. The block only schedules and describes
PDUs. The transmit engine fetches the data and sends the segments.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Module
     - Unit
     - Contents
   * - ``coyote_txs``
     - top
     - wiring and the eight SRAM wrappers
   * - ``txs_pkg``
     - package
     - sizes, field positions, class codes
   * - ``txs_event_ingress``
     - event ingress
     - two-entry skid buffer, decode, completions to the queue state
   * - ``txs_doorbell_fifo``
     - doorbell crossing
     - 8 x 64 asynchronous FIFO with Gray pointers and the reset handshake
   * - ``txs_context_pipe``
     - context pipeline
     - issue, SRAM access, forwarding, sequence arithmetic, P3 updates
   * - ``txs_pdu_builder``
     - PDU builder
     - PDU length and next state of a build, request terms after every
       operation, with ``split_min`` taken as at least 1
   * - ``txs_r2t_wait``
     - R2T wait queue
     - 16 waiting R2Ts in flops, oldest first for each QP
   * - ``txs_eligibility``
     - eligibility array
     - enable, SQ head, SQ tail, credit and four request terms for each QP,
       doorbell and completion merge, trace port
   * - ``txs_arbiter``
     - arbiter
     - two 256-way round robins, class weights, grant pacing, in-flight mask
   * - ``txs_descriptor_fifo``
     - descriptor FIFO
     - ``DESC_FIFO_DEPTH`` entries of 256 bits
   * - ``txs_config``
     - global registers
     - ``CLASS_WEIGHT``, ``ERROR``, ``STATUS``
   * - ``txs_sram``
     - SRAM wrapper
     - one ``fakeram_256x64``
   * - ``txs_clock_gate``
     - clock gate
     - one ``ICGx*`` cell with its test enable on ``scan_en``
   * - ``txs_synchronizer``
     - synchronizer
     - two flops

``DESC_FIFO_DEPTH`` is 4. Any depth from 4 to 7 gives the same throughput,
because a build is paced at one in four cycles and each push reserves its
entry before it issues. The depth is the one parameter that moves the size,
and it is set to the depth that brings the cell count nearest the planned
50,000 cells. The first synthesis came out far above that figure at every
depth (run records r01 and r02), so the smallest depth is used.

Context pipeline
----------------

Each operation on a QP is one pass through a four-stage pipeline. An
operation is an ACK, an R2T, a configuration access or a build granted by the
arbiter. Doorbells and completions do not use the pipeline. They update the
queue state in the eligibility array directly.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - choose one operation, drive the address and ``ce_in`` of all eight
       macros
   * - P1
     - register the read data, or the P3 write data of an older operation on
       the same QP
   * - P2
     - window and R2T checks, PDU fields, eligibility terms, configuration
       merge, read of the QP's queue state from the eligibility array
   * - P3
     - write the changed macros, update the eligibility array, push the
       descriptor, return R2T credits

Issue rules
~~~~~~~~~~~

A macro has one port, so it can read or write in a cycle but not both. P0
keeps two rules:

1. It does not issue in a cycle in which an older operation is in P3 and writes
   a macro.
2. It does not issue in the cycle after an issue.

Rule 2 implies the plan's rule that P0 never issues for the QP of the
operation issued in the cycle before. Under these rules an operation in P1 can
miss only one write to its own record, that of the operation issued two cycles
earlier, which is in P3 at the same time. This is the single forwarding source.
P1 compares its QP with the QP of the operation in P3 and, for each macro word
that P3 writes, takes the write data in place of the read data. The compare
and select cover all eight words. Rule 2 also makes sure that no older
operation on the same QP is in P3 while P2 reads the eligibility array, and
that the wait-queue entry that a build finds in P2 is still the QP's oldest
when P3 pops it.

Slots, builds and events
~~~~~~~~~~~~~~~~~~~~~~~~

Operations issued two cycles apart reach P3 in the cycles between later
issues, so rule 1 costs nothing while the pipeline issues every other cycle.
The pipeline therefore sustains one operation in two cycles, and in four cycles
one slot goes to a build and one to an event. When P0 may issue it takes, in
this order:

1. an uncontended event, which entered an empty ingress buffer at least three
   cycles after the previous accepted event,
2. a configuration read at the head of the ingress buffer that has found no
   free descriptor FIFO entry, marked by a flag until it issues,
3. the granted build,
4. any other event.

A read goes first by place 1 or 2 only while no build is owed. A build is
owed from the cycle in which a read issues while the granted build could have
issued until the next build issues, so that reads and builds that contend for
the slot take it in turn.

The first place keeps the event-to-eligible bound for uncontended events.

A build or a configuration read issues only if it can reserve a descriptor
FIFO entry in the same cycle, so P3 cannot meet a full FIFO. A configuration
read waits in the ingress buffer, and a build waits in the arbiter. The second
place gives a read that has found the FIFO full the next freed entry, or the
one after it when a build is owed, so the read and the events behind it wait
for the transmit engine to free at most two entries, not for the builds. It
arises only while the FIFO is full, when the transmit engine and not the
builds sets the descriptor rate. A stream of reads above the event budget
then shares the freed entries with the builds, and can't stop them.

Above the budget of one event in four cycles (section Throughput and traffic
mix), the spacing of the events sets the descriptor rate. ACK, R2T and write
events three or more cycles apart are uncontended and each goes ahead of a
build, so one such event every three cycles lowers the rate to one descriptor
in six cycles. Reads take their turn with the builds, as above. Events closer
together wait behind the granted build, and both builds and events then go at
one in four cycles.

Completions wait in the ingress buffer while a QP-control access is in P1 to
P3, so a control read sees exactly the completions that came before it in the
stream, and a completion behind an enable is not dropped as one for a
disabled QP.

A build checks eligibility again in P2, on the forwarded record and on the
QP's enable and queue state. When the QP has run out of work or has been
disabled, the build becomes a null build. It sends no descriptor, uses no
class weight and releases its FIFO entry.

Arbiter and grant pacing
~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter registers the 256 request bits of each class, resolves 16 groups of
16 QPs in the next cycle and the group and class in the one after, and
registers the grant. Grants are paced by tokens. One token is added every
fourth cycle, at most two are held, each grant spends one, and two grants are
at least three cycles apart. The long-run rate is one grant in four cycles, and
a build that lost a cycle to an event is made up by the next grant, so the
descriptor rate does not fall. The three-cycle minimum keeps every grant resolved from requests sampled after the
previous grant's in-flight mask was set, and at most two grants are in flight.

Requests lag a build by a few cycles. To avoid stale grants, a QP granted in a
class is masked in that class until its build reaches P3, unless the QP's more
bit for that class says that at least two more PDUs are ready. With two builds
of one QP in flight in a class, the QP is masked there anyway. The more bits
are written by P3 together with the request terms.

A QP that is masked behind two builds would reach the grant again only two
cycles after the older build's P3, since its raised request must be sampled
and resolved. When an event has delayed a build, that wait loses the slot
that the next grant should make up. So when the older of the two builds
reaches P3 and its update leaves the QP requesting with its more bit set, the
arbiter offers the QP again in the next cycle (``follow_valid``,
``follow_qp`` and ``follow_class``, loaded from ``r2t_follow`` or
``cmd_follow`` of the eligibility array). The offer counts only where the
groups resolve no request in that class, so the round robin among several
QPs is unchanged, and it obeys the tokens and the three-cycle minimum like any
grant.

One QP alone therefore streams one descriptor every four cycles, also beside
events that keep within the budget of section Throughput and traffic mix, and
a QP with one PDU left does not earn a second grant that could only become a
null build.

Event-to-eligible loop
~~~~~~~~~~~~~~~~~~~~~~

An R2T or ACK accepted at the port must make its QP eligible within six core
cycles when nothing else contends. Eligible means that the arbiter has
sampled the raised request. The testbench measures this at the trace port
(Coyote-TXS interface, section Eligibility trace). For an R2T, the loop
applies when the QP's R2T table entry is free.

In the table below, cycle n ends at ``clk`` edge n, and the event is accepted
at edge 0. The left column is an idle block. The other two show the same ACK
beside QP 7, which streams builds and issued one in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Cycle
     - Idle block, ACK for QP 9
     - Beside QP 7, ACK for QP 9
     - Builds for QP 7
   * - 0
     - accepted at edge 0
     - accepted at edge 0
     - P0
   * - 1
     - P0
     - waits, an issue was made in cycle 0
     - P1
   * - 2
     - P1
     - P0, uncontended events go first
     - P2
   * - 3
     - P2
     - P1
     - P3, no issue
   * - 4
     - P3, eligibility written at edge 4
     - P2
     - P0 of the next build
   * - 5
     - request and ``elig_valid`` high, sampled at edge 5
     - P3
     - P1
   * - 6
     -
     - request and ``elig_valid`` high, sampled at edge 6
     - P2

The idle block takes five cycles and keeps one in reserve. Beside a streaming
QP the event waits at most one cycle, because it goes ahead of the build, and
takes six. An event that arrives within three cycles of the previous one, or
behind other events, is contended and may take longer. No stage can be added
to this loop, so a long path on it is fixed by restructuring logic or moving
cells.

Throughput and traffic mix
--------------------------

At 800 MHz one descriptor every four cycles is 200 million descriptors per
second. This is the throughput target, and the testbench measures it as
cycles per descriptor.

The target assumes this traffic. ACK, R2T and configuration events together
arrive at most once per four cycles while descriptors stream at full rate,
because four cycles hold two pipeline slots and a build takes one of them.
The receive engine keeps within this by coalescing ACKs, which are cumulative.
Doorbells and completions are outside this budget because they do not use the
pipeline. The doorbell FIFO delivers up to one doorbell a cycle, and a
completion is applied as it leaves the ingress buffer.

Minimum command capsules fit at 200 Gb/s. A command capsule PDU is at least
72 bytes, an 8-byte header and a 64-byte command. Sent in a TCP segment of its
own, it adds at least 40 bytes of IPv4 and TCP headers and 38 bytes of
Ethernet header, frame check, preamble and gap, 150 bytes in all. At 200 Gb/s
that is 6.0 ns on the wire, against 5.0 ns for four core cycles. The figure
rests on one capsule per segment. If the transmit engine packs several
capsules into a segment, the port can take capsules faster than the block
sends them.

R2T bound
---------

The block never holds an R2T at ingress. Instead the receive engine holds 16
R2T credits, spends one on each R2T event and gets one back in each cycle in
which ``evt_credit`` is high. A credit comes back when its R2T is rejected,
goes straight into the R2T table or leaves the wait queue. At most 16 R2Ts are
therefore held in the pipeline and the wait queue together. The wait queue has
16 entries, so it cannot overflow even while R2Ts are in the pipeline, and
ACKs and completions behind a withheld R2T always make progress.

The exact rule and the error for an R2T beyond the credits are in Coyote-TXS
interface, section R2T. Returns are sent one a cycle, oldest first, so a
disable that deletes several waiting R2Ts returns their credits over as many
cycles. The chip integration team gets this bound as a rule for the receive
engine (Coyote-TXS integration notes, section Rules for the neighbours).

Memories
--------

Each QP has a record of 512 bits in eight 64-bit words, one in each macro. All
macros are addressed by the QP number, and P0 reads all eight, so an
operation sees the whole record.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Instance
     - Macro index
     - Word
   * - ``u_sram_conn0`` to ``u_sram_conn3``
     - 0 to 3
     - connection context, slices 0 to 3
   * - ``u_sram_r2t0``, ``u_sram_r2t1``
     - 4, 5
     - R2T table, words 0 and 1
   * - ``u_sram_cmd0``, ``u_sram_cmd1``
     - 6, 7
     - command data context, words 0 and 1

The memories were first planned as four 256x128 macros. That macro has been
withdrawn from the memory release, so each one becomes a pair of 256x64
macros that share address, ``ce_in`` and ``we_in`` and hold 64 bits each. The
pair has the same one-cycle latency and one access per cycle, so the pipeline
is unchanged. No netlist may contain a 256x128 instance, and the flow's macro
set must leave that shape out.

The macro is 16.72 um wide and 42 um tall. All its signal pins are on M4 along
one 42 um side, and it blocks M1 to M4. Its read data is undefined in a cycle
after one with ``ce_in`` low, so P1 registers it in the cycle it appears. Its
contents are undefined after reset, which is why the QP enables are held in
flops. The kit's behavioural model ORs new data into a word on a write, so the
project's own model in ``model/fakeram_256x64.v``, with the same ports, is used
in all simulations.

Resets
------

Each clock domain resets alone, and both resets are synchronous and active
low. What each reset clears, and the edge at which ``evt_ready`` and
``db_ready`` rise after it, are given in Coyote-TXS interface, section Resets.

Every clock gate's enable includes the reset, so that a synchronous reset
reaches gated registers. The doorbell FIFO does not let one side clear its
pointer alone, because the other side would read a changing Gray pointer as
new entries. A side in reset freezes its pointer and raises a request that is
held until the other side acknowledges it through a synchronizer, so even a
one-cycle reset is seen. Both pointers are then cleared together while
``db_ready`` is low. While the other domain runs out of reset, a reset of one
cycle is enough for either domain. At power-up neither side of the handshake
is in a known state, so both resets must be low together for at least 4
``db_clk`` cycles. The four-state simulation of the final netlist passes at 4
and leaves ``db_ready`` unknown at 3, so the integration notes ask the chip
for 8.

Clocks and scan
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Registers
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - everything but the doorbell write side
   * - ``db_clk``
     - 2.0 ns
     - 10 ns
     - doorbell FIFO storage, write pointer, ``db_ready``

The two clocks are asynchronous. The only crossing is the doorbell FIFO, whose
Gray pointers and reset requests pass through ``txs_synchronizer``. Both
clocks enter on the west edge. The SRAM clock pins hang on the ``clk``
register tree, with no separate macro tree.

Integrated clock gates (``ICGx1``, in ``txs_clock_gate``) gate the FIFO
entries, the pipeline registers, the arbiter and the eligibility array. Their
test enable is ``scan_en``, and the enable of every gate in front of a
register with a reset includes the reset, so that a synchronous reset reaches
it. Release 1.0 had 50 gates. Release 1.1 adds 54 in the arbiter and 1,024 in
the eligibility array (section Clock gating), 1,128 in all after synthesis.

The block has full scan with ``SDFH*`` flops in eight chains. Chains 0 to 6
are on ``clk`` and balanced, and chain 7 is on ``db_clk``. No chain mixes
clocks or ends on a synchronizer's first stage. The flops are swapped for scan
flops after the floorplan, and the chains are stitched by location after the
first global placement.

In ``func``, ``scan_en`` is held at 0 by case analysis. In ``shift``, both
clocks run at 10 ns, ``scan_en`` is left free so that it is timed, and each
port gets 40% of the period as its budget.

Clock gating
------------

Most registers of the block change in few cycles, so they sit behind clock
gates. Each gate's enable is decoded in the unit that owns its registers, from
registered controls or from the unit's own inputs, and the gate opens in every
cycle in which one of its registers loads a new value.

.. list-table::
   :header-rows: 1
   :widths: 18 10 36 36

   * - Unit
     - Gates
     - Registers
     - Gate opens when
   * - ``txs_arbiter``
     - 32
     - request sample of one group of 16 QPs in one class
     - the group's requests, masked by the grants in flight, differ from the
       sample
   * - ``txs_arbiter``
     - 16
     - resolved group of both classes
     - either class's sample of the group changed at the last edge
   * - ``txs_arbiter``
     - 6
     - pointers, grant, turn, in-flight entries
     - a grant is captured, a null build is refunded, or an entry is pushed
       or popped
   * - ``txs_eligibility``
     - 16
     - the 16 QPs of a group, gating the gates below
     - a doorbell, held completion or pipeline update reaches the group
   * - ``txs_eligibility``
     - 4 per QP
     - enable and status bits, SQ head, SQ tail, credit
     - an update of the QP, an update that takes a capsule or enables the
       QP, an accepted doorbell or the enable, a held completion or an update
       that takes a capsule or enables the QP
   * - others
     - 34
     - pipeline stages, FIFO entries, wait-queue entries, ingress buffer
     - the stage or entry is loaded

The request sample starts the grant path, so its gates decide from the
arbiter's own inputs in the same cycle. The sample therefore holds exactly
what a free-running clock would load. A gate opened by a registered write
strobe would let the sample slip a cycle behind the request, and no port shows
that before the descriptor (Coyote-TXS interface, section Eligibility trace),
so an assertion in the RTL holds the sample to the masked requests of the
cycle before in every simulation.

In the eligibility array a write clocks only the fields that it changes, and
the write buses drive the flops' inputs with no hold term. Two writers can
meet on different QPs in one cycle in two fields. A held completion and a
pipeline update can each set a credit, so the credit keeps a select per QP
between the two. A doorbell for one QP can come in the cycle that enables
another, so the tail's clear on enable stays a term per QP. The command
request is formed from the held fields (window, SQ head not equal to SQ tail,
credit not zero) rather than stored, so a doorbell or a completion alone
raises it. The gates of the head, tail and credit have no reset term, because
these fields have no reset and are loaded when the QP is enabled, and in reset
they would load the write buses where release 1.0 holds them.

Release 1.1 added the arbiter's gates and the array's gates per QP after the
split of release 1.0's power (run r08). The arbiter's 752 flops ran on a free
clock and took 1.14 mW with their clock buffers, of 7.35 mW in the standard
cells. A write to the array clocked all 848 flops of its group, whose 13,568
hold terms hung on write buses to 256 QPs. These are the only RTL changes since
release 1.0, and nothing changed at the ports. Each changed unit is proved
equal to release 1.0's at its ports (section Release proofs), and run r09
records the power of each change.

Floorplan
---------

The outline is a rectangle of about 2:1, sized from the synthesized cell area
at a starting utilization of 53%, with cells and macros counted over the core.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Size
     - Value
     - Derivation
   * - Macro area
     - 5,618 um2
     - 8 x 16.72 x 42 um
   * - Macro row width
     - 189.8 um
     - 8 x 16.72 um + 4 x 14 um channels
   * - Core at 50,000 cells
     - about 210 x 105 um
     - (6,070 + 5,618) / 0.53 = 22,050 um2, assuming 0.12 um2 a cell
   * - Smallest cell area for the row
     - about 3,900 um2
     - 189.8\ :sup:`2` / 2 x 0.53 - 5,618, about 32,000 cells

The eligibility array alone holds 256 x 53 bits of state in scan flops of
0.36 um2, about 4,900 um2, so the synthesized area is likely to exceed the
0.12 um2 a cell of the estimate. A larger area only widens the core and leaves
more spare width in the row. If synthesis comes out below about 3,900 um2, the
row no longer fits a 2:1 core, and the floorplan is redesigned (for example a
row held at 189.8 um with a somewhat longer aspect), not by relaxing the
utilization.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit fc0514a. The synthesized netlist of that RTL
(about 89,000 cells and 13,100 um2 of cells, run records r01 to r03) fixes the
outline at 53% starting utilization, and the flow now takes it as a fixed
outline rather than deriving it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 270.918 x 137.700 um, 37,305 um2, aspect 1.97:1
   * - Core
     - 266.60 x 133.38 um from (2.16, 2.16), 35,559 um2
   * - Macro channels
     - four of about 33 um, with the 0.16 um left at the east end blocked

The 53% counts the synthesized netlist before scan: 13,252 um2 of cells and
5,618 um2 of macros over the core of 35,559 um2. The floorplan stage then swaps
every flop for its scan twin and inserts taps and end caps, which brings the
cells to 14,698 um2 and the start of placement to 57.5% (floorplan stage of
run r03, commit 053c743). Placement with its repair buffers and clock gates
reports 59% (run r02), and the routed layout 60.7% (run r04). The outline is
kept, since the layout routes at that density with no overflow and no router
violation (run r04).

After the freeze an RTL change needs a reason from a report, a review or a
failing test, recorded with the change in its run record.

Release 1.1 keeps release 1.0's outline, die and core exactly, and its RTL is
frozen at commit 941da05. Its only RTL changes are the clock gates of the
arbiter and the eligibility array (section Clock gating), whose reason is the
power split of run r08. They remove the array's hold terms, so the netlist is
smaller and the start falls to 49.7% of the same core. The floorplan check
holds die and core equal to release 1.0's and the start at or below 53%.

Macro row
~~~~~~~~~

The eight macros form one row flush with the south core edge. They sit in four
pairs whose pin edges face a shared channel of at least 14 um, so that the
channel's rows get taps. Pairs abut back to back.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Pair
     - West macro, pins east (``MY``)
     - East macro, pins west (``R0``)
   * - 1
     - ``u_sram_r2t0``
     - ``u_sram_r2t1``
   * - 2
     - ``u_sram_conn0``
     - ``u_sram_conn1``
   * - 3
     - ``u_sram_conn2``
     - ``u_sram_conn3``
   * - 4
     - ``u_sram_cmd0``
     - ``u_sram_cmd1``

This puts the connection slices in the middle for the forwarding compare, the
R2T table beside the event bus and the command data beside the descriptor
bus. Spare width widens the four channels alike, rather than leaving two
narrow ends. A gap of less than 14 um beside a macro is blocked for placement,
because its rows get no taps.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 13 75

   * - Edge
     - Layer
     - Pins
   * - west
     - M4, M6
     - ``clk``, ``rst_n``, ``db_clk``, ``db_rst_n``, ``db_valid``,
       ``db_ready``, ``db_data``
   * - south
     - M5, M7
     - event bus on the west part, descriptor bus on the east part, in the
       transmit engine's pin order (Coyote-TXS integration notes, section
       South-edge pin order)
   * - north
     - M5, M7
     - ``elig_*``, ``scan_*``
   * - east
     -
     - none

Each edge's pins alternate between its two layers. The south pins are on the
vertical layers M5 and M7 because M1 to M4 are blocked over the macros. Both
buses cross the row on M5 and M7 to the ingress registers and the descriptor
FIFO, which sit just north of the row.

Placement of units
~~~~~~~~~~~~~~~~~~

The event ingress and the R2T wait queue are placed above the west pairs, and
the PDU builder and descriptor FIFO above the east pair. The P1 and P2 logic
sits above the middle pairs, the eligibility array and arbiter in the north
middle, and the doorbell FIFO at the west edge. The event-to-eligible loop
runs from the south pins through a context read and a window compare into the
arbiter, whose grant fans out across the block, so these units are kept in one
vertical band.

Power grid
----------

The standard-cell rails are on M1 with M2 over them. Straps run on M5, M6 and
M7, and M8 and M9 carry power alone. The block's ``VDD`` and ``VSS`` pins are
its M9 stripes. The macros bring their supplies out as M4 stripes across their
width, and the M5 straps over the row connect to them.

The static IR drop must stay within 3% of the supply on each rail, with
3 mW for each SRAM (24 mW for eight) and the logic's power from the workload
run's activity.

Supply feed
~~~~~~~~~~~

The block is not fed by bumps of its own. A flip-chip's bumps stand about
150 um apart, and with VDD and VSS alternating each rail would get one bump
or none over a block of 271 x 138 um, so the drop would depend on where the
chip happens to place the block. The chip's grid therefore joins the block's
M9 straps from the Pad layer above them, and the block's drop is measured from
those joins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Block's M9 straps (supply pins)
     - north to south over the whole height, 1.6 um wide, VDD at
       x = 15.56 + 10.8k um and VSS at x = 12.96 + 10.8k um, k = 0 to 23
   * - Chip's Pad-layer straps
     - east to west, at least 12 um wide, VDD and VSS alternating 27 um apart,
       so each rail has a strap every 54 um
   * - Joins
     - a V9 array at every crossing of a Pad strap over an M9 strap of its own
       rail, over the whole 12 um
   * - Alignment in the analysis
     - VDD straps centred at y = 47.25 + 54k um, VSS at y = 20.25 + 54k um

Each crossing is fed at five points 2.4 um apart along the M9 strap. The
pitch of 54 um per rail was chosen from trial runs of the analysis on the
routed layout of run r04: with one strap of each rail every 108 um the drop
reached 3.27%, and every 81 um 2.58%, both at a single alignment. At 54 um,
eight alignments 6.75 um apart, which cover the whole pitch, gave at most
1.45% on either rail, so the block meets its limit wherever the chip's straps
fall, and about half of the 3% is left for the chip's own grid and bumps. The
sign-off analysis takes the alignment that gave the largest drop. The chip's
drop from its bumps to the joins adds to the block's (Coyote-TXS integration
notes, section Power).

Timing budgets
--------------

Timing is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold also at
FF, with 35 ps of setup and 8 ps of hold uncertainty. LVT is the base flavour,
RVT may be used, and SLVT is held to 28% of the cells because of its mask
cost.

The macro has a typical-only timing view (0.7 V, 25 C) with a flat clock to
output of 218 ps and a setup and hold of 50 ps on its inputs. It is derated by
10% for the slow corner, to 240 ps, and figures on paths through it are
estimates. A scan flop (``SDFHx1``) at SS has about 90 ps of clock to output
and 30 ps of setup. The budgets below are before the OCV derate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Path
     - Left for logic and wire
     - Derivation (ps)
   * - macro read data to P1 register
     - 945 ps
     - 1,250 - 35 - 240 - 30
   * - P0 register to macro inputs
     - 1,075 ps
     - 1,250 - 35 - 90 - 50
   * - P2, register to register
     - 1,095 ps
     - 1,250 - 35 - 90 - 30
   * - event inputs to ingress register (560 ps outside)
     - 625 ps
     - 1,250 - 35 - 560 - 30
   * - output register to core-clock output (625 ps outside)
     - 500 ps
     - 1,250 - 35 - 625 - 90
   * - doorbell ports (800 ps outside)
     - 1,075 ps
     - 2,000 - 35 - 800 - 90
   * - hold at macro inputs
     - at least 58 ps
     - 50 + 8, beyond the clock skew

Port budgets count from the mean clock arrival at the port registers. The
macro's hold figure is the same at all corners, so the fast corner needs hold
buffers on the macro inputs, and these are placed in the channels.

Each window check in P2 is written as one carry-save compare (for example
``snd_una + snd_wnd - snd_nxt - pdu_overhead - remaining``), not as a chain of
adders. The chain (window-limited length, minimum with the remainder, header
and split minimum, then compare) is about 55 gate levels, or 1.35 ns at SS,
which exceeds the period. The carry-save compare is about 800 ps.

The block is flat, with one level, so there is no hierarchy to time flat
across.

1 GHz grade
-----------

The 1 GHz grade is a second speed grade of the block for a chip that clocks
its NIC pipeline at 1 GHz, which raises the descriptor rate to 250 million a
second. It is the same RTL, closed at a 1.0 ns core clock in the same outline
with the same pins, and signed off with hand-off views of its own. Release
1.1's 800 MHz grade stays as it is.

What the grade keeps from release 1.1:

- the RTL, the testbench and the reference model;
- the outline (die 270.918 x 137.700 um and the same core), the pins and
  their order, the layers and the macro row, so that its abstract equals
  release 1.0's and it drops into the same place on a chip;
- every port budget in picoseconds (560 ps outside on the event inputs,
  ``desc_ready`` and ``rst_n``, 625 ps on the core outputs, 800 ps on the
  doorbell port), because the neighbours and the chip's wires to the pins are
  the same;
- the doorbell clock at 500 MHz, scan shift at 100 MHz and full scan with
  eight chains;
- the supply feed (section Supply feed) and the hold repair to 12 ps at FF;
- the latency bound of six cycles and the rate of one descriptor every four
  cycles, both in core cycles.

The grade's files carry its name: the design description
``designs/coyote_txs_1ghz.json`` (``clk`` at 1.0 ns), the constraints
``constraints/coyote_txs_1ghz_func.sdc`` and ``_shift.sdc``, the flow settings
in ``flow/coyote_txs_1ghz/``, the sign-off configuration
``signoff/coyote_txs_1ghz.toml`` and the build folder
``build/coyote_txs_1ghz/``. Both grades run the same stage scripts in
``flow/stages/``, each with its own settings.

.. list-table:: Targets of the 1 GHz grade beside the 800 MHz grade
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - 800 MHz grade
     - 1 GHz grade
   * - ``clk`` period at SS 0.63 V 100 C, 5% OCV, 35 ps setup and 8 ps hold
       uncertainty
     - 1.25 ns
     - 1.00 ns
   * - ``db_clk``, with 800 ps in and out on the doorbell port
     - 2.0 ns
     - 2.0 ns
   * - scan shift in ``shift``
     - 10 ns
     - 10 ns
   * - input delay of ``evt_valid``, ``evt_data``, ``desc_ready``, ``rst_n``
     - 560 ps
     - 560 ps
   * - output delay of ``desc_valid``, ``desc_data``, ``evt_ready``,
       ``evt_credit``, ``elig_*``
     - 625 ps
     - 625 ps
   * - scan ports in ``func``
     - 40% of the period
     - 40% of the period
   * - longest bound on a crossing
     - 1.25 ns
     - 1.00 ns
   * - hold at FF, TT and SS
     - no negative slack, 12 ps at FF
     - no negative slack, 12 ps at FF
   * - clock slew at TT, port skew
     - 60 ps, 5% of the period
     - 60 ps, 5% of the period
   * - static IR drop per rail
     - 3%, 3 mW for each SRAM
     - 3%, 3.75 mW for each SRAM
   * - SLVT share of cells
     - at most 28%
     - at most 28%
   * - cells, planned and synthesized
     - 100,000, at most 150,000
     - 100,000, at most 150,000
   * - throughput, latency
     - 4.0 cycles per descriptor, 6 cycles event to eligible
     - the same, in core cycles

The SRAM's power is assumed to scale with its clock, and its timing does not
change with the clock. The cap on SLVT is the mask-cost rule of section Timing
budgets and holds for each grade.

Timing budgets at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~

The budgets are derived as for the 800 MHz grade, before the OCV derate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Path
     - Left for logic and wire
     - Derivation (ps)
   * - macro read data to P1 register
     - 695 ps
     - 1,000 - 35 - 240 - 30
   * - P0 register to macro inputs
     - 825 ps
     - 1,000 - 35 - 90 - 50
   * - P2, register to register
     - 845 ps
     - 1,000 - 35 - 90 - 30
   * - event inputs and ``desc_ready`` to their registers (560 ps outside)
     - 375 ps
     - 1,000 - 35 - 560 - 30
   * - output register to core-clock output (625 ps outside)
     - 250 ps
     - 1,000 - 35 - 625 - 90
   * - doorbell ports (800 ps outside)
     - 1,075 ps
     - 2,000 - 35 - 800 - 90

Port budgets count from the mean clock arrival at the port registers, so a
useful skew on a port register does not help a port path. Release 1.1's
layout, timed with the grade's constraints, needs about 526 ps from
``evt_data``'s pin to its register's setup and about 508 ps from ``rst_n``'s,
so both port classes have to shrink by 130 to 150 ps, and the worst register
path (a P2 payload register into the P3 R2T-more bit) by about 163 ps.

Reset at the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is sampled by every register of the core domain and enters the
enables of the clock gates: the array's group and QP gates, the descriptor
FIFO's, the ingress and the pipeline's gates. A gate's enable is timed at the
gate's own clock pin, which leads the mean register arrival by the gate and the
tree below it (L), and against the gate's setup time (t\ :sub:`su`), so
the reset has

   1,000 - 35 - 560 - L - t\ :sub:`su` = 405 - L - t\ :sub:`su` ps

from its pin to a gate's enable, where a register has 375 ps. On the grade's
first layout (run r14) the array's group gates led the mean by up to about
180 ps and the gates' setup at SS was 42 to 52 ps, which leaves about 175 ps.
A reset register inside the block cannot help, because the testbench checks
that ``evt_ready`` rises at edge R (Coyote-TXS interface, section Resets). The
reset is therefore distributed by a planned tree, read as path classes of its
own (reset to gate enables, reset to registers) at every stage of the flow:

- the port buffer of ``rst_n`` drives one column buffer for each of six bands
  of the core, and each column buffer drives the leaves of its band;
- each leaf drives the reset's first cells in one tile of 22 um, at most 24 of
  them, or 8 where they lead to a gate's enable, so that the enables sit
  nearest the root; a leaf is an inverter where the repairs had left the reset
  inverted at those cells;
- the flow builds the tree before the clock tree, and the later repairs size
  and buffer it further; kept as built, with no repair inside it, the tree
  served the gates worse (run r24).

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade runs the 800 MHz grade's stage scripts with its own settings, and
the 800 MHz grade's settings keep release 1.1's flow:

- synthesis prices SLVT's leakage at 0.01 in place of 0.04, so that it takes
  SLVT on the paths that need it; placement stops the flow where the share of
  SLVT cells passes 28%;
- synthesis reads one constraint of the grade for itself alone: it takes
  ``rst_n`` 745 ps late in place of 560 ps, the 185 ps by which the array's
  group gates lead their registers after the tree, which its ideal clocks
  don't show, so that it brings the reset into each gate's enable near the
  gate; layout and sign-off keep the 560 ps;
- repair may use SLVT buffers and inverters as well as SLVT logic, for the long
  nets of the reset and the ports; flops and clock cells stay LVT;
- the reset tree above;
- each stage reads the constraints again once its wires' parasitics are in,
  so that port and reset paths count from the register nearest the mean
  arrival on those wires, as the sign-off counts them;
- clock gates are sized by the sinks of their gated clocks before the tree is
  built, and the ECO makes up to six rounds;
- the stop before detailed routing, where setup at global routing misses by
  more than a share of the period, is a setting of each grade (5% for both),
  so that a grade that misses can still be routed to the end and signed off.

What was tried on the grade, and what each run decided, is in the run records
r14 to r28; the constraint for synthesis alone (r26) closed it.

Release 1.3: dropped doorbell flag
----------------------------------

Release 1.3 adds bit 5 of ``ERROR``, which is set for each doorbell that the
core takes without setting its QP's SQ tail (Coyote-TXS interface, section
Global registers). Release 1.3 made it as a late change on the routed
databases of both grades by an engineering change order (ECO): release 1.1's
800 MHz grade and release 1.2's 1 GHz grade kept every placed cell, their clock
trees and the reset tree, and took the change as new cells and wires. From
release 1.5 both levels are laid out afresh from the changed copy (section
Release 1.5: mended event order, data length and reads). Nothing else that you
see at the ports changes. With bit 5 left out, every output in every cycle
equals release 1.1's.

The flag lands in two units. ``txs_eligibility`` gets the output
``doorbell_dropped``, formed from its own terms:

::

    doorbell_valid & ~(enable[doorbell_qp] & ~(update_valid & (update_qp == doorbell_qp)
                                                & (update_enable | update_disable)))

The tail writes of the array can't serve, because an enable of another QP in
the same cycle also writes a tail. ``update_valid`` is in the term, because
``update_enable`` and ``update_qp`` stay held after an operation has left P3.
The enable is selected by 16 selects, one in each group of 16 QPs, joined by a
16-input OR, so that no wire crosses the array for it. ``ERROR_BITS`` stays 5,
so the error ports of the other units stay as they are. ``txs_config`` gets the
input ``doorbell_dropped`` and one flop, ``doorbell_dropped_flag``, with the
set, clear and reset rules of bits 0 to 4, and bit 5 of its read data carries
the flag on a read of ``ERROR``. The flag is set at the edge that ends the
cycle in which the doorbell is taken, with no register stage after the OR: the
flag's path met both clocks in the ECO (section Measured results of the late
change).

How the repository holds it
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen design's RTL, model, bench, constraints and flow stay on main as
they were, so that ``make`` rebuilds both grades' released databases byte for
byte. The change is three patches in ``eco/``: ``rtl.patch``, ``model.patch``
and ``tb.patch``, and release 1.5 adds its own after them. ``make eco-src``
applies them in order to a copy in ``build/eco/src``. Each grade's changed
function is a level of its own, ``coyote_txs_eco`` and
``coyote_txs_1ghz_eco``, with its design description in ``designs/``, its
settings in ``flow/coyote_txs_eco/`` or ``flow/coyote_txs_1ghz_eco/`` (the
grade's own), its sign-off configuration with the grade's limits, and its
build folder. The levels keep the grades' constraints.

The ECO
~~~~~~~

Release 1.3's ECO ran in these steps, at its release commit 25c91d5:

1. The changed RTL is synthesized with the grade's script and settings.
2. ``flow/eco_patch.py`` finds the patch between the grade's netlist and the
   changed one. Synthesis of the whole block redistributes logic far from the
   change (the changed 800 MHz netlist has 74,184 cells against the grade's
   74,388, for a change of about 400), so the two netlists are compared by
   function: both are
   simulated on the same 4,096 random values of every port and register
   output, in lane groups with 1/32 to 31/32 of ones so that wide decodes such
   as a register index are met. A register input whose value differs has
   changed. What the new flop reaches is taken as changed whatever the values
   show, since a rare condition can hide it. The patch copies the fan-in cones
   of the changed and new registers back to register outputs and ports. It
   taps no net inside a cone of the start, whose logic can be slow and timed
   near its limit, and a net that is almost always 0 or 1 on the random values
   is never taken as equal to another. The cells that only drove the rewired
   pins are swept. The patch is a readable list (``patch.txt``), and the base
   netlist with the patch applied is proved equal to the changed netlist,
   register by register (``make check-patch``).
3. ``flow/stages/change.tcl`` checks that the start's final DEF has the
   release's MD5 and stops if not. It adds the patch to the routed database.
   The new flop is a scan flop, clocked from the leaf that clocks
   ``ERROR[4:0]``, and takes the reset from the leaf ahead of their reset
   logic, through an inverter of its own where the leaf has the other
   polarity. It is stitched into the chain ahead of the nearest register on
   that leaf, so one chain grows by one flop.
4. Each new cell is placed where the other pins of its nets pull it, and the
   new cells are legalized alone, every start cell locked. Fill is taken out
   only under new cells; the rest of the start's fill is put back in place.
5. A tap on a start net gets the smallest buffer at the net's driver where
   the driver has less than 150 ps of setup slack in the start, or the tap
   adds more than two loads or reaches more than 80 um, so that the start's
   paths see one small load.
6. Repair is the ECO's own: every start cell and net is dont-touch, so it
   sizes and buffers only the patch. It repairs limits and setup, then hold to
   12 ps on the new paths and the scan hops.
7. Only the new nets and the start nets whose pins changed lose their wires
   and are routed again, with antenna repair and fill after.
8. Timing is read by path class on extracted wires after the patch and after
   each repair, beside the start's. The reset into the gate enables, the
   doorbell into the gate enables and the flag's path are classes of their
   own.

After the patch is routed and extracted, a tapped start net that breaks a slew
or load limit gets its tap buffered too, and is routed again before the
repairs.

In release 1.3, CI proved the patch at netlist level, and the ECO on the
routed database ran in ``make signoff``.

Measured results of the late change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the whole sign-off runs r38 and r37 on the layouts of
commit 6dc3d7e, beside the grades' own (runs r10 and r28).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 800 MHz change
     - 1 GHz change
     - Grades
   * - setup at SS, ``func``
     - +85.4 ps
     - +9.0 ps
     - +86.9 ps, +10.1 ps
   * - hold at FF
     - +11.99 ps
     - +11.85 ps
     - +11.99 ps, +11.84 ps
   * - the flag's path at SS, in the flow
     - +73.2 ps
     - +15.2 ps
     -
   * - cells added, removed, moved, resized
     - 494, 5, 0, 0
     - 573, 5, 0, 0
     -
   * - nets routed again
     - 1,624
     - 1,984
     -
   * - power on the workload at TT (estimate)
     - 48.31 mW
     - 60.54 mW
     - 48.3 mW, 60.5 mW

The 1 GHz grade's binding path, ``rst_n`` into an array group gate's enable,
lost 1.1 ps. The patch adds no load to it; the router moved wires beside it.

Release 1.4: compact derivative
-------------------------------

Release 1.4 adds ``coyote_txs_compact``, a derivative of the 800 MHz part
laid out afresh from the changed copy of the RTL (release 1.3's function, with
``ERROR`` bit 5) in an outline of 238.194 x 125.280 um, 29,841 um2, 20% below
release 1.1's. Its clocks, modes, port budgets, uncertainty, derates, SRAMs,
supply feed, scan chains, clock gates and hold repair are the 800 MHz
grade's, and every pin keeps its name, edge, layer pair and order from
release 1.1. The outline, macro row, channels, placement density, start
bound, pin spacing, power grid and spare groups are derived in Coyote-TXS
compact derivative: floorplan. The grades and their late changes keep their
own outline and settings, and rebuild byte for byte.

The derivative's settings are its own: ``flow/coyote_txs_compact/`` holds
the layout settings, the floorplan trials and the floorplan check's targets,
and ``signoff/coyote_txs_compact.toml`` the sign-off configuration, whose
``[frozen]`` table holds the ports and the pin order to release 1.1's final
layout. The spare cells and the trial stop are steps that only a level with
spare settings or a trial runs.

Spare cells
~~~~~~~~~~~

The derivative carries spare cells, so that a later change of function can
be made in metal alone, on the same base layers.

- A group is two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, one
  ``AOI22x1``, one ``OAI22x1`` and one ``BUFx2`` cell, all LVT, with one tie-low
  and one tie-high cell of its own. The inputs of the NAND2 and AOI22 cells
  are tied high and the others low, so each output rests at a known level
  and a fix finds both constants in the group.
- 136 groups stand on a grid of 20 by 10 points over the core, the points
  inside an SRAM or its halo left out, so every placed cell is within 20 um
  of a group (11.81 um at most in run r43).
- 45 groups, one point in three along a slanted lattice, also hold one scan
  flop, ``SDFHx1``, the type that the scan swap uses. Its clock is on
  ``clk``, so the tree builder takes it as an ordinary sink and the timer
  sees no unclocked register; its D is tied low and its scan enable is on
  ``scan_en``. The stitching puts it into the nearest ``clk`` chain, right
  after the nearest flop, so full scan holds and a change that uses it needs
  no new chain wiring. A spare flop shifts like any other in ``shift`` and
  captures 0 in ``func``.
- The groups are made right after the first global placement, ahead of the
  scan stitching, and fixed. The gates and ties are dont-touch, so no repair
  resizes, removes or reuses them; the flops are not, since a dont-touch
  flop would stop the tree builder.
- The floorplan check counts the groups and their cells, the spare area
  (0.8% to 1.5% of the standard cells), the farthest cell from a group, the
  spare flops and their spread, and the spare flops in each ``clk`` chain;
  each item fails on a planted fault (``make GRADE=coyote_txs_compact
  check-faults``).

A metal-only fix with the spares goes as follows. No such fix has been made
on the derivative; this is the procedure that the spares are laid out for.

1. Write the change as a netlist patch (as release 1.3's patch finder does)
   and map each new gate onto a spare gate of a group within reach of the
   nets it joins: a NAND2 or NOR2 for a two-input term, an AOI22 or OAI22
   for an and-or term, an inverter, or the buffer for a long tap. Inverting
   forms come from the NAND, NOR and inverters of the same group.
2. Disconnect each used input from its tie and connect it to the patch's
   net; connect the output to its loads. Only wires and vias change; no cell
   is added, moved or resized, and the tie cells stay, driving the inputs
   left unused.
3. A new register takes a spare flop: its D leaves the tie-low for the new
   logic, and its Q drives the loads. Its clock, scan enable and place in
   its chain are already wired, so the chains' order and length stay. The
   flop has no reset of its own; a register that must reset takes the reset
   through a spare gate on its D.
4. Route only the changed nets, extract, and sign off the change as a late
   change is signed off: equivalence against the changed RTL, timing at
   every corner, scan shift through the chain that holds the spare flop.

The number of spare gates within reach bounds a fix: a group has nine gates,
and in open rows about nine groups stand within 20 um of a cell (a circle of
20 um over a grid pitch of 11.69 by 12.10 um), fewer beside the SRAMs.

Release 1.5: mended event order, data length and reads
------------------------------------------------------

Release 1.5 mends four points of the function, each at the ports
(Coyote-TXS interface, sections Global registers, Scheduling, Configuration
and R2T table):

- ``ERROR`` bits 2 and 3 take effect in stream order. ``txs_event_ingress``
  raises them from the pop of its buffer, and two flops of its own
  (``unknown_popped``, ``overrun_popped``) hold them one more cycle, so that
  each reaches ``ERROR`` after the P3 of the operation ahead of its event.
- No H2CData PDU has a data length of 0. ``txs_pdu_builder`` takes
  ``split_min`` as at least 1 in every R2T request term, and a PDU that fills
  the window no longer requests again, since it leaves a usable window of 0.
- ``txs_context_pipe`` rejects a write to an enabled QP that would leave its
  R2T table entry valid with a remaining length of 0, like a contradictory
  write.
- ``txs_context_pipe`` gives a read that has found the descriptor FIFO full
  the next freed entry (``read_blocked``), and owes the build the slot after a
  read has gone ahead of it (``build_owed``), as section Slots, builds and
  events gives.

The changed bench fails any H2CData descriptor with a data length of 0 in
every run, and has four runs for the mends, chained behind the entries named
below in both late changes' design descriptions. Each fails on the changed
copy without the mend, and each has a planted fault in ``make bench-faults``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - After
     - Covers
   * - ``error_flag_order``
     - ``config``
     - an unknown event and an R2T beyond the credits 0 to 6 idle cycles
       behind a clear or a read of ``ERROR``, on an idle block and behind
       reads while a QP streams
   * - ``empty_h2c_window``
     - ``r2t``
     - ``split_min`` 0 with a window of ``pdu_overhead`` alone, then with
       ``pdu_overhead`` 0 and a window filled and closed, and a write that
       leaves an R2T entry valid with nothing remaining
   * - ``read_behind_builds``
     - ``backpressure``
     - an ACK and a read on consecutive edges beside a streaming QP, the
       transmit engine taking one descriptor in 5 to 8 cycles, with the
       read's response and the events behind it bounded
   * - ``reads_beside_builds``
     - ``latency``
     - reads back to back and one every 3 cycles beside a streaming QP, the
       transmit engine taking one descriptor in 3 or 4 cycles, with half of
       the freed entries left to the builds

The mend is a fourth patch, ``eco/rtl_mend.patch``, which ``make eco-src``
applies to the changed copy after release 1.3's patches. The frozen RTL on
main stays release 1.1's, so the grades ``coyote_txs`` and
``coyote_txs_1ghz`` still rebuild releases 1.1 and 1.2 byte for byte and keep
the four points unmended.

Every level that carries release 1.3's function takes the mend by a new
layout from the changed copy: ``coyote_txs_eco`` and ``coyote_txs_1ghz_eco``
with their grade's settings, constraints, outline, pins and pin order, and
``coyote_txs_compact`` with its own. An ECO on the routed databases was
weighed and not taken. The read rule reaches the issue decision, which drives
the address and enables of all eight SRAMs, the P1 registers and the arbiter,
and the request terms sit in the window adders. Release 1.3's patch finder
gave 1,129 cells and 4 registers for the 800 MHz grade, over that ECO's goal
of 1,000, and its random values never met the request terms' difference
(``split_min`` 0 with a window of ``pdu_overhead`` alone), so the proof of the
patched netlist failed at ``p3_r2t_ready``. The derivative's spares, about
nine gates within reach of a cell, can't hold such a patch either. The late
change's scripts (``flow/eco_patch.py``, ``flow/stages/change.tcl``,
``flow/change_map.py``) stay in the tree outside the build and CI, and run at
commit 04eead3, where ``make GRADE=coyote_txs_eco`` still makes release 1.3's
change.

Release 1.6: grants made up for one streaming QP
------------------------------------------------

Release 1.6 adds the arbiter's offer of a QP after the older of its two
builds (section Arbiter and grant pacing). Without it, a QP streaming alone in
either class loses the slot that an event takes from one of its builds, and
events 5, 6, 7 or 9 cycles apart, all within the budget, lower its rate to
4.2 to 5.0 cycles per descriptor (run r50). Two streaming QPs, and events 4
or 8 cycles apart, give 4.0 with or without it. The change is 9 flops and a
clock gate in ``txs_arbiter`` and two outputs of ``txs_eligibility``, and it
touches no other rule: the event-to-eligible loop, the slot order and the
read and build rules stand as before.

The change is a fifth patch, ``eco/rtl_pacing.patch``, applied to the
changed copy after release 1.5's. The changed bench has a run for it,
``stream_beside_acks``, behind ``reads_beside_builds``. One QP streams
capsules and then the H2CData PDUs of one R2T burst, beside ACKs 5, 6, 7 and 9
cycles apart, first for another QP and then for itself, and each case must
put at least 99 descriptors in a window of 400 cycles. A descriptor can leave
up to two cycles off the four-cycle cadence, so a rate of one in four cycles
always meets this, and 4.19 cycles per descriptor gives 96. Two planted
faults in ``make bench-faults`` drop the offer and limit it to the command
class. The frozen grades ``coyote_txs`` and ``coyote_txs_1ghz`` keep releases
1.1 and 1.2 and lack the change, as releases 1.1 to 1.5 do.

Every level that carries release 1.5's function takes the change by a new
layout from the changed copy. An ECO on the routed databases was not tried,
because the change adds flops and a clock gate and reaches the arbiter's class
decision, which drives the grant, pointer and turn registers.

The compact derivative's layout also takes two power settings of its own:
leaf clusters of up to 30 sinks within 60 um, and a first ECO round that
sizes cells down for power (``repair_timing -recover_power``) while keeping
40 ps of setup slack. Four trials of run r50 chose them, judged by the
sign-off's power check. Together they bring the standard cells from 5.753 mW
(release 1.5's settings on the new RTL) to 5.584 mW, under release 1.3's
5.65 mW. The 1 GHz level of the changed copy builds its planned reset tree
through the clock inverters that repair leaves in the port's chain
(``reset_tree_through_clock_inverters``). The frozen 1 GHz grade keeps
release 1.2's walk, which stops at such an inverter, so that it rebuilds
release 1.2.

Verification
------------

Testbench
~~~~~~~~~

The self-checking testbench ``txs_tb`` drives the ports alone and checks each
descriptor and read response against the reference model. Its runs are listed
in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - ``workload``
     - doorbells, completions, ACKs and R2Ts at the traffic mix above,
       steady-state rate (``FIGURE cycles_per_descriptor``), activity for power
   * - ``latency``
     - R2T and ACK events on an idle block and beside a streaming QP, in both
       phases of the stream (``FIGURE event_to_eligible_cycles``), and the
       descriptor rate of the streaming QP beside them
   * - ``core_reset``
     - core reset alone in mid-traffic, one-cycle pulses, a transfer at the
       edge that samples reset, an access in the first cycle after it
   * - ``doorbell_reset``
     - the same for the doorbell reset, with the FIFO not empty, and the
       delivery of all doorbells accepted before it
   * - ``backpressure``
     - ``desc_ready`` low, the FIFO one entry from full, a configuration read
       racing a build
   * - ``ordering``
     - events, configuration writes and builds on one QP, out-of-order
       completions
   * - ``wrap``
     - sequence numbers across 2\ :sup:`32`, SQ head and tail across
       ``sq_size``, credit saturation
   * - ``r2t``
     - overlapping R2Ts on one QP and across QPs, a full wait queue, credits
       at 0 with ACKs behind, each rejected R2T and good traffic after it
   * - ``config``
     - writes to a live QP in mid-traffic, contradictory settings, invalid
       targets, reads of each target
   * - ``class_weights``
     - both classes busy at several weights, a class with no request
   * - ``qp_reuse``
     - disable of a streaming QP with R2Ts waiting, then reuse for a new
       connection
   * - ``random``
     - random traffic of all kinds (seed 7)

The two figures are held by the goals ``bench_cycles_per_descriptor`` (from
the workload run) and ``bench_max_event_to_eligible_cycles`` (the maximum over
the runs that print it) in the specification's limits.

Ten more runs are directed at cases that the review of release 1.1 and the
mutant check found. Each starts alone with ``+test=NAME``, or after another
run with ``+then=NAME,...``, which resets both domains before each run that it
names, on a cycle where the two clocks stand as at power-up. ``design.json``
starts them this second way, behind the runs named below, so the bench keeps
its twelve entries. Each checks every descriptor against the reference model,
and some add assertions of their own on the trace, rate or read-back.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Run
     - After
     - Covers
   * - ``idle_latency``
     - ``core_reset``
     - on an idle block, an event's trace at edge 5 and its descriptor at
       edge 12 (Coyote-TXS interface, section Eligibility trace)
   * - ``doorbell_alone``
     - ``doorbell_reset``
     - a doorbell alone sends a capsule on a QP with credit and an open
       window, on QPs in several groups
   * - ``completion_alone``
     - ``doorbell_reset``
     - a completion alone that lifts the credit from 0 sends a capsule
   * - ``credit_merge``
     - ``ordering``
     - a held completion for one QP meets another QP's capsule build, swept
       over 16 offsets, with both credits read back
   * - ``doorbell_merge``
     - ``ordering``
     - a doorbell for one QP meets another QP's build, swept over 24 steps
   * - ``completion_beside_update``
     - ``ordering``
     - an ACK opens a QP's window while a completion of 0 or 1 for the same
       QP applies, at credit 0 and 2 and eight offsets, with the ACK's trace
       checked each time
   * - ``large_sq_wrap``
     - ``wrap``
     - SQs of 2,052 slots on one QP of every other group, with the head past
       2047 and wrapping
   * - ``next_burst_window``
     - ``r2t``
     - the window covers the next R2T burst's first PDU exactly or by one
       byte less when a build ends a burst, alone and beside a capsule stream
   * - ``zero_credit_rate``
     - ``class_weights``
     - one QP streams at one descriptor in four cycles while every other QP
       has commands posted and no credit, and none of them requests
   * - ``doorbell_beside_enable``
     - ``qp_reuse``
     - a doorbell for QP 4 meets the enable of QP 200, swept over 24 steps

``tests/run_bench_faults.sh`` (``make bench-faults``, and in CI) plants one RTL
fault for each of these runs, each in its own copy of the RTL, and fails
unless the run fails on its fault and passes without it.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, from each expression's own text, so release 1.1's RTL
changes gave a new draw. On it release 1.0's bench caught 25 of the 30 and 17
of the 20 (bars 26 and 14, run r11). With the ten directed runs (section
Testbench) the main bench alone catches 28 of the 30 and 18 of the 20 (run
r13); the command proved one more mutant equal to the RTL and set one aside.
Each survivor is answered by a test of the main bench or by an equivalence
proof of the mutated RTL against the original, never by a change to the
design. ``tests/mutants/run_proofs.sh`` (``make mutant-proofs``) applies each
mutation as a patch to a copy of the RTL and proves the mutated module's
outputs equal to the original's over every input sequence from the zero
state, by induction, reading each clock gate as a register enable. Where the
mutated module alone differs, a first step proves that the block never drives
the module's inputs into the case that shows it, with the other units and the
SRAMs cut out so that their outputs are free in every cycle, and the second
proves the module equal with that case masked. The script fails, as it must,
on the four patches in ``tests/mutants/faults``. The times below are those
of ``make mutant-proofs`` in run r13.

.. list-table:: Survivors of release 1.1's draw
   :header-rows: 1
   :widths: 8 36 14 42

   * - No.
     - Mutant
     - Answer
     - Evidence
   * - 17
     - QP 54's command request sees its credit as never zero
     - test (main bench)
     - ``zero_credit_rate``: QP 54 requests with no credit; caught in run
       r13.
   * - 20
     - a group-resolve gate of the arbiter open in every cycle
     - proof
     - ``arbiter_resolve_gate_always_open``, every resolve gate open: outputs
       equal (13 s).
   * - 22
     - the first in-flight entry matched without its valid bit
     - proof
     - ``arbiter_done_match_without_valid``: outputs equal (16 s).
   * - 28
     - bit 11 of QP 105's SQ head stuck at 0
     - test (main bench)
     - ``large_sq_wrap``: QP 105's capsule carries command 0 where 2048 is
       due; caught in run r13.
   * - 29
     - one bit of the carry-save compare that checks the window for the
       next R2T burst
     - test (main bench)
     - ``next_burst_window``: null builds beside a capsule stream lower its
       rate; caught in run r13.
   * - 94 (control)
     - the completion check beside an enable or disable update dropped
     - proof in two steps
     - ``eligibility_arrival_beside_control``: in the whole block no
       completion reaches the array beside an enable or disable update (with
       the array, the arbiter, the doorbell FIFO and the SRAMs cut out, 75
       s), and with such completions masked the mutated array equals the
       original (19 s).
   * - 101 (control)
     - the credit term of a held completion's not-zero test inverted
     - test (main bench)
     - ``completion_beside_update``: a completion of count 0 beside an ACK's
       update of its QP gives a wrong trace; caught in run r13.
   * - 105 (control)
     - a doorbell loads the tail of a QP that is disabled in the same cycle
     - proof in two steps
     - ``eligibility_tail_beside_disable``. The array alone does differ: if
       an update that disables a QP meets a doorbell for it, and the next
       update of that QP arrives without its P2 read in the cycle before, it
       still sees the QP enabled and can open a command request on the
       stale tail. Step 1: in the whole block no update follows another
       directly, and each follows the P2 read of its own QP by one cycle
       (with the array, the arbiter, the doorbell FIFO and the SRAMs cut
       out, 73 s). Step 2: with any other update masked, and each QP's tail
       brought out where its enable, its command window or the next update
       can read it, the mutated array equals the original (1,046 s).

Four survivors were caught by the extra bench before its runs moved into the
main bench, and are now caught by the main bench alone: 17, 28, 29 and 101.
Release 1.1's first record answered survivor 105 as a tail masked by every
reader, with a proof on the array alone that gave no answer in 30 minutes.
That reasoning missed the out-of-turn update above, which the array's ports
allow and only the block's pipeline rules out; the two steps replace it.

The descriptor output gate's mutant of release 1.0 (its reset term removed)
is no longer drawn, and its proof ``descriptor_output_gate_without_reset``
still passes.

The command's own proof of a survivor runs on the whole block and stops after
20 s of processor time, which decides neither survivor 20 nor 22 on this block
of 20,000 registers. The project's proofs of the same mutations, on the
arbiter alone, take 13 and 16 s. With 28 of 30 caught the bar of 26 is met
without them.

The proofs start from every register at 0 with every input free in every
cycle, resets included, so they cover each state reached through a reset but
not an arbitrary power-up state.

Release proofs
~~~~~~~~~~~~~~

Release 1.1 changes two units, and each is proved equal to release 1.0's at
its ports. ``tests/proofs/run_release_proofs.sh`` (``make release-proofs``)
takes release 1.0's RTL from its commit, reads each clock gate of both sides
as a register enable, with a gate clocked by another gate passing an edge only
when both enables were high, holds ``scan_en`` at 0, and proves the two
modules' outputs equal over every input sequence from the zero state, by
induction. An undecided proof or a time-out fails. The script fails, as it
must, on ``tests/proofs/faults/arbiter_sample_gate_rising_only.patch``, whose
sample gate opens only on a rising request.

.. list-table:: Release proofs on commit a34efbb
   :header-rows: 1
   :widths: 22 18 30 30

   * - Unit
     - Result
     - Size (inputs, registers, AND nodes)
     - Time
   * - ``txs_arbiter``
     - equal
     - 1,054, 1,520, 26,080
     - 17 s
   * - ``txs_eligibility``
     - equal
     - 108, 27,594, 288,475
     - 2,271 s
   * - ``txs_arbiter`` with the fault patch
     - differs in frame 42
     - 1,054, 1,520, 25,056
     - 52 s

Reference model
~~~~~~~~~~~~~~~

The reference model ``txs_ref_model`` is a SystemVerilog model of Coyote-TXS
interface at the level of events, doorbells and descriptors. It holds each
QP's context, queue state, R2T table entry and waiting R2Ts, and the global
registers. The order in which the block serves eligible QPs is free within the
rules of Coyote-TXS interface, sections Scheduling and Where requests meet.
The model therefore follows the QP and class of each descriptor that the block
sends, checks that the choice was allowed, and predicts all its fields. Within
one QP the order is checked exactly.

Protocol models
~~~~~~~~~~~~~~~

The R2T, window and credit rules and the pipeline's forwarding are also
checked by small models of their own.

.. include:: model_checking.rst

Sign-off
--------

The block is signed off by the installed ``signoff`` command with the
configuration in ``signoff/``, one for each grade, which includes the
specification's limits of that grade. On each landing, CI runs the bench
checks once, under the 800 MHz grade, the bench's planted-fault runs, the
flow through global placement with the early constraint check, and an
equivalence check of that netlist against the RTL, and for the 1 GHz grade
its design check, its flow through placement with the floorplan and scan
check, and the early constraint check. ``make signoff`` rebuilds each grade
from a clean checkout to GDS and runs the whole command and the project's own
checks. The block is signed off
when one such run gives ``SIGNOFF PASS`` and those checks pass. Until then each
miss stands in ``signoff/pending`` with its figure.

The project's own checks cover what the command does not measure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Covers
   * - scan shift simulation
     - a pattern through each chain in ``shift``
   * - four-state reset simulation
     - no control output unknown after reset
   * - floorplan check
     - utilization, outline, macro row and orientation, blocked gaps, pin
       sides, routing layers, scan chains
   * - cell check
     - SLVT share of the cells, no 256x128 macro in any netlist
   * - view read-back
     - every hand-off view is read back into the timer, with its pins, arcs
       and worst slacks, and no pin of the abstract lies under an
       obstruction of its own layer
   * - mutant proofs
     - each mutant that survives the command's mutant check changes no
       defined output (section Surviving mutants), outside ``make signoff``
   * - release proofs
     - the arbiter and the eligibility array equal release 1.0's at their
       ports (section Release proofs), outside ``make signoff``
   * - abstract comparison
     - the abstract's size, origin and pins equal release 1.0's, in ``make
       views``
   * - bench faults
     - each directed queue-state run of the bench fails on its planted RTL
       fault (section Testbench), ``make bench-faults``, in CI

Measured results
----------------

The figures below come from the whole sign-off run r10 on the routed layout
of release 1.1 (commit e372631), beside those of release 1.0 (run r05,
commit 2ecec0b). Run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.0
   * - cells after synthesis, placed cells after routing
     - 74,380, 88,825
     - 89,271, 103,833
   * - cell area after routing
     - 14,923 um2
     - 15,983 um2
   * - die and core
     - 270.918 x 137.700 um, core 266.60 x 133.38 um
     - the same
   * - setup WNS at SS, ``func`` and ``shift``
     - +86.9 ps, +941.9 ps
     - +80.8 ps, +960.4 ps
   * - hold WNS at FF, ``func`` and ``shift``
     - +12.0 ps, +12.0 ps
     - +12.3 ps, +12.3 ps
   * - static IR drop, worst rail (estimate)
     - 1.45%
     - 1.45%
   * - power on the workload at TT (estimate)
     - 48.3 mW
     - 50.1 mW
   * - standard cells' power on the workload at TT
     - 5.62 mW
     - 7.35 mW
   * - cycles per descriptor
     - 4.00
     - 4.00
   * - event to eligible, worst run
     - 6 cycles
     - 6 cycles

The 1 GHz grade's figures come from its whole sign-off run r28 on the layout
of run r27 (commit 2c1d9c6), beside the 800 MHz grade's from run r10.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1 GHz grade
     - 800 MHz grade
   * - cells after synthesis, placed cells after routing
     - 74,863, 90,091
     - 74,380, 88,825
   * - cell area after routing
     - 15,117 um2
     - 14,923 um2
   * - setup WNS at SS, ``func`` and ``shift``
     - +10.1 ps, +699.7 ps
     - +86.9 ps, +941.9 ps
   * - hold WNS at FF, ``func`` and ``shift``
     - +11.8 ps, +11.8 ps
     - +12.0 ps, +12.0 ps
   * - static IR drop, worst rail (estimate)
     - 1.80%, with 3.75 mW for each SRAM
     - 1.45%, with 3 mW for each SRAM
   * - power on the workload at TT (estimate)
     - 60.5 mW
     - 48.3 mW
   * - standard cells' power on the workload at TT
     - 7.48 mW
     - 5.62 mW
   * - cycles per descriptor, event to eligible
     - 4.00, 6 cycles
     - 4.00, 6 cycles
