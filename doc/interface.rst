Coyote-TXS interface
====================

Coyote-TXS takes events from the TCP receive engine and doorbells from the host
interface, and sends transmit descriptors to the transmit engine. This document
gives every port, format and register that you see from outside the block, and
the outcome wherever two requests meet on one queue pair (QP) or resource.

Ports
-----

Every output is driven straight from a register. A transfer takes place at a
rising edge of its clock at which valid, ready and that domain's reset
(``rst_n`` or ``db_rst_n``) are all high. A data output (``desc_data``,
``elig_qp`` and ``elig_class``) is defined only while its valid is high, and
the receiver must ignore it otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - core reset, synchronous, active low
   * - ``db_clk``
     - in
     - 1
     -
     - west
     - doorbell clock, 500 MHz, asynchronous to ``clk``
   * - ``db_rst_n``
     - in
     - 1
     - ``db_clk``
     - west
     - doorbell reset, synchronous, active low
   * - ``db_valid``
     - in
     - 1
     - ``db_clk``
     - west
     - doorbell valid
   * - ``db_ready``
     - out
     - 1
     - ``db_clk``
     - west
     - doorbell ready
   * - ``db_data``
     - in
     - 64
     - ``db_clk``
     - west
     - doorbell
   * - ``evt_valid``
     - in
     - 1
     - ``clk``
     - south
     - event valid
   * - ``evt_ready``
     - out
     - 1
     - ``clk``
     - south
     - event ready
   * - ``evt_data``
     - in
     - 128
     - ``clk``
     - south
     - event or configuration packet
   * - ``evt_credit``
     - out
     - 1
     - ``clk``
     - south
     - one R2T credit returned in each cycle in which it is high
   * - ``desc_valid``
     - out
     - 1
     - ``clk``
     - south
     - descriptor valid
   * - ``desc_ready``
     - in
     - 1
     - ``clk``
     - south
     - descriptor ready
   * - ``desc_data``
     - out
     - 256
     - ``clk``
     - south
     - transmit descriptor or read response
   * - ``elig_valid``
     - out
     - 1
     - ``clk``
     - north
     - eligibility trace valid
   * - ``elig_class``
     - out
     - 2
     - ``clk``
     - north
     - classes whose request rose (bit 0 R2T, bit 1 command)
   * - ``elig_qp``
     - out
     - 8
     - ``clk``
     - north
     - QP of the trace entry
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - both
     - north
     - scan chain inputs, chain 7 on ``db_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - north
     - scan chain outputs

Timing budgets at the ports are measured from the mean clock arrival at the
port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``evt_valid``, ``evt_data``, ``desc_ready``, ``rst_n``
     - 560 ps input delay
   * - ``desc_valid``, ``desc_data``, ``evt_ready``, ``evt_credit``, ``elig_*``
     - 625 ps output delay
   * - every ``db_*`` port
     - 800 ps input or output delay
   * - ``scan_*``
     - 40% of the clock period

Every input is taken as driven by a ``BUFx4_ASAP7_75t_L`` and every output as
loaded with 5 fF.

Events
------

An event is one 128-bit word on ``evt_data``. Bits 127 to 124 give its type and
bits 119 to 112 its QP. Bits that a format does not name are reserved, must be
driven 0 and are ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Event
     - Fields
   * - 1
     - ACK
     - ``[63:32]`` cumulative acknowledgement, ``[31:0]`` send window in bytes
   * - 2
     - completion
     - ``[15:0]`` queue-depth credit returned
   * - 3
     - R2T
     - ``[111:96]`` command ID, ``[95:80]`` transfer tag, ``[63:32]`` data
       offset, ``[31:0]`` data length
   * - 4
     - configuration write
     - ``[111:108]`` target, ``[103:96]`` register, ``[71:64]`` byte enables,
       ``[63:0]`` data
   * - 5
     - configuration read
     - ``[111:108]`` target, ``[103:96]`` register
   * - 0, 6 to 15
     - unknown
     - dropped, and bit 2 of ``ERROR`` is set

Completions update the QP's queue state when they leave the ingress buffer and
never wait for the context pipeline. Every other event is one operation of the
context pipeline. Operations on one QP take effect in the order of the event
stream, and so do the flags that events set in ``ERROR`` (section Global
registers).

ACK
~~~

Sequence numbers are 32-bit and compared in serial arithmetic. An ACK is taken
when ``(ack - snd_una) mod 2^32`` is at most ``(snd_nxt - snd_una) mod 2^32``.
``snd_una`` then becomes the acknowledgement and ``snd_wnd`` the window. An
older ACK, or one beyond ``snd_nxt``, changes nothing. An ACK equal to
``snd_una`` is taken, so it updates the window.

Completion
~~~~~~~~~~

The count is added to the QP's queue-depth credit, which saturates at 65,535.
A completion for a disabled QP is dropped.

The command ID of a capsule is its SQ slot, and a completion carries only a
count, so the block cannot tell which command completed. The host must not post
a new command to a slot, or reuse the slot's buffer, until the previous command
in that slot has completed. Completions may then arrive in any order.

R2T
~~~

The receive engine may send an R2T event only while it holds an R2T credit. It
holds 16 credits after a core reset, spends one on every R2T event, and gets one
back for every cycle in which ``evt_credit`` is high. A credit returned in a
cycle can be spent by an R2T accepted at the edge that ends that cycle. The
block never holds an R2T at ingress, so the events behind an R2T always make
progress. A configuration read among them waits only for a descriptor FIFO
entry (section Configuration). When no credit is left, the receive engine keeps
further R2Ts and goes on sending other events past them.

An R2T is checked in the context pipeline. It is rejected when any of these
holds:

- its length is zero
- its command ID is at or above ``sq_size``
- ``offset + length``, as a 33-bit sum, is above the command's buffer length
  ``2^buffer_shift``
- its QP is disabled

A rejected R2T sets the bit of each rule that it breaks in the QP's
``error_flags`` (a disabled QP has none) and bit 0 of ``ERROR``, and is dropped.

An accepted R2T goes into the QP's R2T table entry when that is free. Otherwise
it waits in the shared wait queue of 16 entries, and the build that ends the
current burst loads the QP's oldest waiting R2T into the entry in the same
operation.

The credit of an R2T is returned when the R2T is rejected, when it goes
straight into the table, or when it leaves the wait queue (loaded by a build, or
deleted by a disable). Returns are sent one a cycle, oldest first. At most 16
R2Ts are therefore held in the pipeline and the wait queue together, and the
wait queue cannot overflow. An R2T event that arrives while 16 credits are in
use breaks this rule: it is dropped and sets bit 3 of ``ERROR``.

Configuration
~~~~~~~~~~~~~

A configuration write changes the bytes of one 64-bit target word whose byte
enable is set. The write is merged onto the newest copy of the record in the
pipeline, so the fields that the pipeline updates keep their newest values
unless you write those bytes.

A configuration read returns a read-response descriptor. It takes a descriptor
FIFO entry, so it waits in the ingress buffer while no entry is free, and the
event stream waits behind it. A read that has found no free entry takes the next
entry freed, ahead of a granted build, unless a build is owed. A build is owed
from a read that issued while a granted build could have, until the next build
issues, so a read and a build that both wait take the freed entries in turn. The
read and the events behind it therefore wait for the transmit engine to free at
most two entries, not for the builds, and the response follows the descriptors
ahead of it in the FIFO.

.. list-table::
   :header-rows: 1

   * - Target
     - Word
   * - 0 to 3
     - connection context slices 0 to 3 of the QP
   * - 4, 5
     - R2T table words 0 and 1 of the QP
   * - 6, 7
     - command data context words 0 and 1 of the QP
   * - 8
     - QP control of the QP
   * - 9
     - global register given by bits 103 to 96
   * - 10 to 15
     - invalid: a write changes nothing, a read returns 0, and both set bit 4
       of ``ERROR``

A write to an enabled QP that would leave its context contradictory is
rejected as a whole. It sets bit 3 of the QP's ``error_flags`` and bit 1 of
``ERROR``. The context is contradictory when ``split_min`` is above
``max_data_length`` or ``max_data_length`` is zero. A write to an enabled QP
that would leave its R2T table entry valid with a remaining length of 0 is
rejected in the same way, because the burst would send an H2CData PDU with no
data. Writes to a disabled QP are always taken, so you can initialize the
fields in any order. The enable operation checks the connection context
instead, and clears the R2T table entry.

Doorbells
---------

A doorbell is one 64-bit word on ``db_data``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - QP
   * - ``[31:16]``
     - SQ tail, the slot after the last posted command
   * - ``[15:8]``, ``[63:32]``
     - reserved

The doorbell FIFO holds 8 doorbells. When the core takes a doorbell, the QP's
SQ tail is set to the value given. A doorbell for a disabled QP is dropped, and
so is one that the core takes in the cycle of an enable or a disable of the same
QP. Each dropped doorbell sets bit 5 of ``ERROR``. The
tail must stay below ``sq_size``. At most ``sq_size - 1`` commands may be posted
and not yet completed, because a tail equal to the head reads as an empty SQ.

Descriptors
-----------

A descriptor is one 256-bit word on ``desc_data``. Bits 255 and 254 give its
type. Reserved bits are 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Command capsule (type 0)
     - H2CData PDU (type 1)
     - Read response (type 2)
   * - ``[253]``
     - 1
     - last PDU of the burst
     - invalid target (10 to 15)
   * - ``[252]``
     - header digest
     - header digest
     - 0
   * - ``[251]``
     - data digest
     - data digest
     - 0
   * - ``[247:240]``
     - QP
     - QP
     - QP
   * - ``[239:224]``
     - command ID (SQ slot)
     - command ID
     - ``[239:236]`` target and ``[231:224]`` register as the read gave
       them, for every target
   * - ``[223:208]``
     - 0
     - transfer tag
     - 0
   * - ``[207:176]``
     - 0
     - data offset
     - 0
   * - ``[175:144]``
     - ``capsule_length``
     - data length
     - 0
   * - ``[143:112]``
     - TCP sequence number
     - TCP sequence number
     - 0
   * - ``[111:48]``
     - command buffer address
     - buffer address of the data
     - ``[111:64]`` 0, ``[63:48]`` read data
   * - ``[47:0]``
     - 0
     - 0
     - read data

The read data of a read response occupies bits 63 to 0, and is 0 for an
invalid target. Bit 253 is clear for every other read, a read of an unknown
global register included (section Global registers). Like every output,
``desc_valid`` and ``desc_data`` hold until ``desc_ready`` takes the
descriptor.

The command buffer address is ``buffer_handle + (command_id << buffer_shift)``,
and the data address adds the data offset, both modulo 2^64. The TCP sequence
number is ``snd_nxt`` before the PDU.

Memories
--------

Each QP has a record of 512 bits in eight 64-bit words. Their contents are
undefined after a reset, so you write every word of the connection context and
the command data context before you enable the QP. Fields marked pipeline are
updated by the block. Bits that no table below names keep what was last written
to them, except in the R2T table, whose two words the pipeline writes whole with
those bits 0.

Connection context
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slice
     - Bits
     - Field
     - Owner
   * - 0
     - ``[31:0]``
     - ``snd_nxt``, sequence number of the next byte to send
     - pipeline
   * - 0
     - ``[63:32]``
     - ``snd_una``, oldest unacknowledged sequence number
     - pipeline
   * - 1
     - ``[31:0]``
     - ``snd_wnd``, send window from the last ACK taken
     - pipeline
   * - 1
     - ``[63:32]``
     - ``max_data_length`` (MAXH2CDATA)
     - software
   * - 2
     - ``[31:0]``
     - ``split_min``, smallest H2CData PDU unless it ends the burst
     - software
   * - 2
     - ``[47:32]``
     - ``capsule_length``, bytes of sequence space of one command capsule
     - software
   * - 2
     - ``[55:48]``
     - ``pdu_overhead``, header and digest bytes of one H2CData PDU
     - software
   * - 2
     - ``[56]``, ``[57]``
     - header digest, data digest
     - software
   * - 3
     - ``[15:0]``
     - ``sq_size``, slots in the submission queue
     - software
   * - 3
     - ``[31:16]``
     - ``credit_init``, queue-depth credit loaded by the enable operation
     - software
   * - 3
     - ``[39:32]``
     - ``error_flags``: bit 0 R2T beyond the buffer, bit 1 command ID at or
       above ``sq_size``, bit 2 zero length, bit 3 configuration write rejected
     - pipeline, sticky

R2T table
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - ``[15:0]``
     - transfer tag
   * - 0
     - ``[31:16]``
     - command ID
   * - 0
     - ``[63:32]``
     - data offset of the next PDU
   * - 1
     - ``[31:0]``
     - remaining length
   * - 1
     - ``[32]``
     - valid, a burst is open

The table belongs to the pipeline. You can read it, and a write to it is taken
as given, unless it would leave an enabled QP's entry valid with a remaining
length of 0 (section Configuration). An enable and a disable write both words 0. The build that ends a
burst with no R2T of the QP waiting keeps the transfer tag, the command ID and
the offset past the burst in word 0, and writes word 1 to 0.

Command data context
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - ``[63:0]``
     - ``buffer_handle``, base address of the QP's command buffers
   * - 1
     - ``[4:0]``
     - ``buffer_shift``, each command's buffer is ``2^buffer_shift`` bytes

QP control and queue state
--------------------------

Each QP has an enable bit, an SQ head, an SQ tail and a queue-depth credit in
flops, all cleared by a core reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
   * - ``[0]``
     - enable
     - read, write
   * - ``[1]``
     - R2T-class request
     - read
   * - ``[2]``
     - command-class request
     - read
   * - ``[31:16]``
     - SQ head, slot of the next capsule
     - read
   * - ``[47:32]``
     - SQ tail
     - read
   * - ``[63:48]``
     - queue-depth credit
     - read

A write with byte enable 0 set is an enable or a disable operation. Other byte
enables are ignored.

Writing 1 to a disabled QP enables it. The operation checks the connection
context as a configuration write does, and is rejected in the same way when it
is contradictory. Otherwise it clears the R2T table entry, sets the SQ head and
tail to 0 and the credit to ``credit_init``, and sets the enable bit. Writing 1
to an enabled QP changes nothing.

Writing 0 disables the QP, whether it is enabled or not. The operation clears
the enable bit, the SQ head, tail and credit, and the R2T table entry, and
deletes every R2T of the QP from the wait queue, returning their credits.
A build for the QP that issues after the disable becomes a null build, so no
descriptor built after the disable names the QP. A build that issued before the
disable still sends its descriptor. Doorbells and completions for a
disabled QP are dropped, and ACK and R2T events for it change nothing (an R2T
is rejected as above). To reuse a QP for a new connection:

1. Stop ringing its doorbell, and read its QP control word until the tail
   shows the last doorbell, so that no doorbell of the old connection is
   still crossing.
2. Disable it, and rewrite its context.
3. Enable it, and read its QP control word until the enable bit is 1.
4. Ring its doorbell for the new connection.

A doorbell of the old connection that is still in the doorbell FIFO when the
QP is enabled again would otherwise set the new connection's tail.

A driver that rings the QP before step 3 has seen the enable bit, or while
another thread disables it, loses that doorbell, and the SQ then waits for a
tail that never comes. Bit 5 of ``ERROR`` shows such a loss. After you reuse
QPs, read ``ERROR``. If bit 5 is set, clear it by writing 1 to it, then ring
every enabled QP that you rang since the last read again with its newest tail.
A second doorbell with an unchanged tail changes nothing, so ringing again is
always safe. The bit does not name the QP, because more than one doorbell can
be dropped between two reads.

Global registers
----------------

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Bits
     - Reset
     - Use
   * - 0x00
     - ``CLASS_WEIGHT``
     - ``[7:0]`` R2T weight, ``[15:8]`` command weight
     - 2, 2
     - grants in a row for each class
   * - 0x01
     - ``ERROR``
     - ``[5:0]``
     - 0
     - sticky flags, a write of 1 clears a flag
   * - 0x02
     - ``STATUS``
     - ``[4:0]`` wait-queue entries in use, ``[12:8]`` R2T credits in use
     - 0
     - read only

``ERROR`` bit 0 is a rejected R2T, bit 1 a rejected configuration write, bit 2
an unknown event type, bit 3 an R2T beyond the credits, bit 4 an invalid
target or register, and bit 5 a dropped doorbell. A flag is cleared by a write
of 1 to it with byte enable 0 set, a set in the cycle of its clear wins, and a
core reset clears every flag. A doorbell reset leaves bit 5 as it is.

Bits 0 to 4 follow the event stream. A read or clear of ``ERROR`` sees or
clears the flags of the events ahead of it in the stream and never those of the
events behind it. Bits 0, 1 and 4 reach ``ERROR`` in the P3 of the operation
that raises them. Bits 2 and 3 reach it two cycles after their event leaves the
ingress buffer, which is at the end of the P3 of the operation ahead of the
event at the earliest.

Bit 5 is set at the edge that ends each cycle in which the core takes a
doorbell from the doorbell FIFO that does not set its QP's SQ tail. That is a
doorbell for a disabled QP, or one that meets an enable or a disable of the
same QP in the same cycle. An enable or disable of another QP in that cycle
does not matter: a doorbell for a disabled QP sets the bit, and one for an
enabled QP does not. A doorbell taken once an enable has been written sets the
tail and leaves the bit alone, also while the pipeline is idle and still holds
that enable. Bit 5 of ``ERROR`` appears from release 1.3 on; earlier releases
read it as 0.

A write of ``CLASS_WEIGHT`` with a weight of 0 is rejected as a whole and sets
bit 1. Reads and writes of other registers set bit 4, and a read of one returns
0.

Both counts of ``STATUS`` are taken when the read leaves the pipeline. The R2T
credits in use are the R2Ts taken at the port with a credit, less the cycles in
which ``evt_credit`` was high, so a read can count an R2T taken just behind it.

Scheduling
----------

The usable window of a QP is ``snd_wnd - ((snd_nxt - snd_una) mod 2^32)``, as a
signed number that is the exact difference, not reduced modulo 2^32. A QP
requests the R2T class when it is enabled, its R2T table entry is valid, and the
usable window is at least ``pdu_overhead + max(1, min(remaining, split_min))``.
It requests the command class when it is enabled, its SQ tail differs from its
SQ head, its credit is above zero, and the usable window is at least
``capsule_length``.

The arbiter grants at most once in four cycles on average and never twice
within three cycles, so a grant that lost a cycle to an event is made up. Within a class it takes QPs in
round-robin order. Between classes it gives the R2T class up to its weight in
grants in a row and then the command class up to its weight, and a class with
no request gives way at once. A granted QP is not granted again in the same
class until its build has updated its state, unless its state showed at least
two more PDUs ready in that class. With two of its builds in flight in a class,
a QP can be granted there again from the cycle after the older build updated
its state, if that update showed at least two more PDUs ready, so one QP alone
keeps one descriptor in four cycles beside events within the budget. A grant that finds the QP no longer eligible
when it reaches the pipeline becomes a null build, with no descriptor and no
weight used.

An H2CData PDU carries ``min(remaining, max_data_length, usable window -
pdu_overhead)`` bytes of data, which is never 0. It is never shorter than
``split_min`` unless it ends the burst. It advances ``snd_nxt`` by
``pdu_overhead`` plus its length and the burst's offset by its length. A command
capsule is never split. It takes slot SQ head, advances the head by one (to 0
after ``sq_size - 1``), takes one credit and advances ``snd_nxt`` by
``capsule_length``.

Eligibility trace
-----------------

``elig_valid`` is high for one cycle for each pipeline operation that raises a
class request of its QP. ``elig_class`` gives the classes that rose and
``elig_qp`` the QP. For an R2T or ACK event accepted at rising edge 0 on an idle
block, ``elig_valid`` is high in the cycle after edge 4 and is sampled at edge
5. When another QP streams builds, the event can wait one cycle for a pipeline
slot, and ``elig_valid`` is sampled at edge 6 at the latest. These bounds hold
for an uncontended event, which enters an empty ingress buffer at least three
cycles after the previous accepted event. A contended event can take longer.
Changes made by doorbells and completions alone do not appear in the trace. A
class that a doorbell or completion raises in the cycle of a pipeline update of
the same QP is traced with that update.

On the same idle block, with the descriptor FIFO empty and ``desc_ready``
high, the descriptor of the PDU that the event makes ready is transferred at
edge 12. The arbiter registers its grant two edges after it samples the
request, at edge 7, and the build passes P0 to P3 in cycles 8 to 11 before the
FIFO's output register offers the descriptor. The trace comes from P3, so only
this figure shows a late sample in the arbiter.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - an event and a build on one QP
     - the order is free. Each operation sees every operation on the QP that
       left the pipeline before it, and every event on the QP that was accepted
       before it is seen by it or by a later build
   * - two events on one QP
     - stream order, at a cost of one or two idle cycles
   * - a configuration write and an event on one QP
     - stream order, with the write merged onto the newest record
   * - a doorbell, a completion and a build's update in one cycle on one QP
     - all three are merged: the tail from the doorbell, the head from the
       build, and the credit plus the completion's count less the build's one
   * - an enable or disable and a doorbell or completion in one cycle on one QP
     - the enable or disable wins, and the doorbell or completion is dropped.
       A dropped doorbell sets bit 5 of ``ERROR``
   * - an R2T while the QP's table entry is busy
     - the R2T waits in the wait queue behind the QP's older R2Ts
   * - a configuration read and a build for the last free FIFO entry
     - the one that reserves first gets the entry. The other waits: the read
       in the ingress buffer, the build in the arbiter
   * - a doorbell and a QP-control read of the same QP
     - the order is free, because the two come from different clock domains
   * - a disable and a build granted for the QP but not yet issued
     - the build becomes a null build

Resets
------

Each clock domain resets alone. A core reset clears the context pipeline, the
queue state and enables (every QP is disabled), the wait queue, the arbiter,
the descriptor FIFO, the R2T credits and the global registers, and discards the
doorbells in the doorbell FIFO. A doorbell reset clears only the write side of
the doorbell FIFO, and every doorbell accepted before it is still delivered to
the core.

``evt_ready``, ``desc_valid`` and ``evt_credit`` fall at the first rising edge
of ``clk`` at which ``rst_n`` is sampled low, and stay low while it is sampled
low. A transfer offered at that edge is not taken, because the reset is not high
there. Let edge R be the first edge of ``clk`` at which ``rst_n`` is sampled
high again. ``evt_ready`` rises at edge R, so the first event can be accepted at
edge R+1. Credit returns still pending at the reset are dropped, because the
receive engine's R2T credits return to 16 with the same reset.

The two sides of the doorbell FIFO clear their pointers together, through a
request and acknowledge handshake across the clock boundary, so neither side
ever reads a pointer that the other side cleared alone. ``db_ready`` is low
while the handshake runs and rises at the ``db_clk`` edge that completes it.

Each crossing of the handshake takes two or three edges of the receiving clock
in simulation, and one edge more when a synchronizer resolves late. The figures
below are the simulated ones, and each "at most" figure includes that extra
edge on every crossing.

- After a doorbell reset, let edge D be the first edge of ``db_clk`` at which
  ``db_rst_n`` is sampled high. The core first takes every doorbell that was
  accepted before the reset. ``db_ready`` then rises 4 to 7 ``db_clk`` edges
  after edge D (at most 10), or 7 edges after the core has taken the last of
  those doorbells if that is later.
- After a core reset, ``db_ready`` falls 3 ``db_clk`` edges after the first
  ``clk`` edge at which ``rst_n`` is sampled low (at most 4). Doorbells
  accepted until it falls are discarded with the rest. ``db_ready`` rises again
  4 to 7 ``db_clk`` edges after edge R (at most 10).
- A second reset of either side that comes within about 5 ``db_clk`` cycles of
  the end of a handshake starts a new one, and ``db_ready`` rises later.

At power-up, hold ``rst_n`` and ``db_rst_n`` low together for at least 4
``db_clk`` cycles, so that both sides of the handshake start from a known
state.

Because a core reset disables every QP and discards waiting doorbells, the host
rings every QP again after it has enabled it.
