Model checking
==============

Two Murphi models check the rules by which the block shares R2T credits,
queue state and the per-QP record between the receive engine, the host and
its own context pipeline. The messages model (``model/murphi/messages.m``)
follows every event, doorbell and descriptor of two QPs as atomic steps, with
the target and the host beside the block. The pipeline model
(``model/murphi/pipeline.m``) follows the context pipeline cycle by cycle,
with the macros, the P3 forwarding, the eligibility flops and the wait queue.
Both are cut down to the smallest size at which requests collide: two QPs
that share the wait queue and the credits, and more R2Ts than the wait queue
holds.

Running the models
------------------

``make model`` runs ``model/run_models.sh``, outside CI. The script generates
each verifier with rumur (Debian package ``rumur``), compiles it with
``gcc -O2 -mcx16 -pthread``, and runs it on 4 threads with a limit of 300 s.
It then turns on each deliberate fault in turn and requires the counterexample
that the fault must produce. These runs use one thread, so that each trace is
the shortest one and the same in every run. A fault is a constant in the
model, false in the checked version, that the script sets true in a copy. The
script exits non-zero on any error, missing counterexample or time-out, and
leaves the logs and traces in ``build/model/``.

.. list-table:: One run on the shared 15-core machine, 4 threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - messages
     - 1,357,872
     - 3,891,724
     - 42 s
   * - pipeline
     - 2,118,231
     - 10,186,460
     - 54 s

The whole script, with every fault and the latency check, takes 5 to 6
minutes, most of it spent compiling the 13 verifiers.

Messages model
--------------

The receive engine sends ACK, completion, R2T, enable and disable events in
stream order and spends an R2T credit on each R2T. The block takes one event
at a time, loads an R2T into the QP's table entry or appends it to the shared
wait queue, returns credits, takes doorbells, and builds capsules and
H2CData PDUs whenever the rules allow. The target checks every descriptor it
receives, sends R2Ts for the commands it has received, acknowledges the data,
and completes a command once all its data has arrived. The host posts
commands and rings. Software disables and enables a QP to reuse it.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - QPs
     - 256
     - 2
   * - R2T credits and wait-queue entries
     - 16 and 16
     - 2 and 2
   * - Event ingress and doorbell FIFO
     - 2 and 8 entries
     - 1 and 1
   * - ``sq_size`` and ``credit_init``
     - set by software
     - 2 and 1
   * - Command buffer
     - ``2^buffer_shift`` bytes
     - 3 units
   * - R2T length
     - any
     - 1 or 2 units, up to 3 R2Ts per command at once
   * - ``max_data_length``, ``split_min``
     - set by software
     - 2 and 1 units
   * - ``pdu_overhead``, ``capsule_length``
     - set by software
     - 1 unit each
   * - Send window
     - from the ACKs
     - 3 units
   * - Sequence numbers
     - 32 bits
     - modulo 8, kept relative to ``snd_una``

The model checks these rules:

- Ownership. Each open R2T is in exactly one place (event stream, wait queue
  or table entry), a table entry holds the oldest open R2T of its QP, a free
  entry has no waiting R2T, and a disabled QP has none.
- Data. Every capsule and PDU carries the sequence number that the target
  expects and lies inside the window the target offered, every PDU
  continues its burst at the right offset with the right last-PDU flag, and
  every capsule is for a posted slot in SQ order.
- Order. Waiting R2Ts of a QP are oldest first, and the target receives the
  data of each QP's R2Ts in the order it sent them.
- Credits. R2T credits held by the receive engine, in the event stream, in
  the wait queue and on their way back add up to 2. Queue-depth credit plus
  commands out plus completions in the stream add up to ``credit_init``. The
  SQ tail less the head counts the posted capsules.
- Deadlock. From every state the block can drain: the event stream empty,
  every R2T served or rejected, every credit home and every command
  complete. Rumur also reports any state with no way out.

A message that its state does not expect (a completion above
``credit_init``, an R2T with the wait queue full, a credit returned twice, a
PDU for no open R2T) stops the run as an error.

Pipeline model
--------------

Each step of the model is one clock cycle. In a cycle an event can enter the
one-entry ingress, the host can ring QP 0, and the arbiter can grant a build.
A completion at the head of ingress leaves without a slot and updates the
queue state. P0 issues the ingress head or the granted build under the two
issue rules, with an event that has waited a cycle ahead of a build. P1 takes
the read data, or the write data of the operation in P3 when the QP matches.
P2 computes the operation, and P3 writes the record and the eligibility
vector and merges its queue-state update with the doorbell and completion of
that cycle.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - QPs
     - 256
     - 2 (QP 1 takes only ACK and R2T events and R2T builds)
   * - Record
     - 512 bits in 8 macros
     - room for one PDU in the window, the R2T table's remaining PDUs, one
       software setting
   * - Queue state
     - head, tail and credit of 16 bits
     - ``sq_size`` 3, ``credit_init`` 2
   * - Wait queue and R2T credits
     - 16 and 16
     - 2 and 2
   * - Ingress
     - 2 entries
     - 1 entry
   * - Grant spacing
     - 4 cycles
     - 4 cycles

Operations are the ACK (opens the window), the R2T (loads the table entry or
waits), the configuration write (sets the software field under its byte
enable and keeps the other fields of the forwarded record), the disable, and
the R2T and command builds. The model checks:

- Newest data. Every operation compares in P2 its forwarded record, the
  enable bit and its QP's wait-queue entries with the sequential result of
  all older operations. A QP with nothing in flight has that result in its
  macro word, and eligibility bits that match it.
- No lost update. Queue-depth credit and the SQ tail are conserved as in
  the messages model, and a disabled QP has no queue state and no waiting
  R2T.
- Port use. No macro is read and written in one cycle, the wait queue never
  overflows, and no descriptor names a disabled QP.
- Deadlock. An event waits at most 3 cycles for P0 and a granted build at
  most 5.

What the models found
---------------------

With the R2T credits of the specification, neither model finds an error. The
ACKs and completions of every QP always pass, the wait queue never
overflows, every R2T is served in order or rejected, and every credit comes
back. The two issue rules with the one forwarding source give every read the
newest record, and the doorbell, completion and build updates of one cycle
merge without loss.

The models also found these points:

- An R2T held at ingress, as first planned, deadlocks the block. Two QPs with
  full windows and a full wait queue block the R2T at ingress, and the ACKs
  that would open the windows wait behind it.
- A full SQ reads as empty. When the host keeps all ``sq_size`` slots busy,
  the new tail can equal the head, and the block sends none of the commands.
  You must keep at most ``sq_size - 1`` commands busy, counting a command as
  busy from its post until its completion.
- A doorbell can cross a QP's reuse. The doorbell FIFO and the event stream
  are not ordered, so a doorbell rung before a disable can still be waiting
  when the enable of the new connection is taken, and it then sets the new
  SQ tail. Before you disable a QP, stop ringing it and read QP control until
  the SQ tail shows your last doorbell. After you enable it, read QP control
  until the enable bit shows 1 before you ring, because a doorbell for a
  disabled QP is dropped.
- The enable check of a build in P2 never changes the outcome in the model,
  because a disable also clears the R2T table entry and the queue state, so a
  stale build finds nothing to send. The check still guards a configuration
  write to the R2T table of a disabled QP, which the model leaves out.
- With events arriving in every cycle that ingress accepts, an event waits at
  most 3 cycles for P0, so its trace entry is sampled at edge 8 at the
  latest, and a granted build waits at most 5. Nothing starves.
- Beside a streaming QP, with events at most one per four cycles, an event
  can wait two cycles for P0, so ``elig_valid`` is sampled at edge 7, one
  later than the interface states. A build delayed by an earlier event issues
  two cycles before the next one, the event arrives as the second takes the
  slot, and the first one's write-back then blocks P0. The run script keeps
  this check (``CHECK_STREAM_LATENCY``) as a known counterexample until the
  specification settles the bound or the priority rule.

Decisions in the models
-----------------------

- The receive engine keeps an R2T without a credit by not sending it yet.
  The target's R2T and the engine's send are one step, and the delay covers
  any time the engine holds it.
- The host frees a slot when the target sends the completion, so a new
  command in that slot can reach the block before the completion's credit.
- P0 is blocked only by a P3 that writes a macro. A null build, or an R2T
  that goes to the wait queue, writes nothing and blocks nothing. A build
  that sends a PDU always writes, because ``snd_nxt`` advances.
- The wait queue keeps its entries oldest first. P2 reads the QP's oldest
  entry, and P3 looks the entry up again by QP instead of by an index carried
  from P2, so another QP's removal in between cannot move it.
- Completions pass ingress in stream order, so a completion never overtakes
  an event that waits for P0.
- The arbiter may grant any QP in any class every fourth cycle, with no round
  robin, class weights or request check. This covers every stale request
  that the real arbiter's sampling can produce.
- R2T credits in the pipeline model come back at once, which lets the
  receive engine send no later than it could.
- Sequence numbers are kept relative to ``snd_una`` and SQ indices relative
  to the head. Every rule uses only differences, so this loses nothing.

What the models leave out
-------------------------

- Core and doorbell resets, the doorbell clock crossing, the descriptor FIFO
  with its reservation and backpressure, configuration reads and read
  responses.
- Configuration writes other than enable and disable in the messages model,
  and writes to the R2T table in both.
- R2T checks other than the disabled QP. The only rejected R2T in the
  messages model is one that arrives for a closed connection.
- ACKs older than ``snd_una``, and windows other than the full one. The
  target always offers the same window, so a window closes only on
  unacknowledged data.
- PDU lengths at ``max_data_length`` in the messages model, whose bursts are
  at most 2 units, and all PDU arithmetic in the pipeline model, whose window
  and bursts hold one PDU.
- The enable operation in the pipeline model, and events other than ACK and
  R2T on its QP 1. A version in which QP 1 also takes configuration writes,
  disables and command grants found no error in 12.7 million states but ran
  for 297 s, too close to the limit to keep.
- A two-entry event stream in the messages model. It gives 5.0 million
  states and ran for 216 s, too close to the limit for a loaded machine, and
  it adds only buffering in stream order.
- Liveness in the pipeline model. Rumur's liveness proof did not finish on
  its state graph, so the bounded waits stand in for it.

Deliberate faults
-----------------

.. list-table::
   :header-rows: 1

   * - Model and fault
     - Counterexample
     - Test case
   * - messages, ``FAULT_HOLD_AT_INGRESS``
     - deadlock, 31 steps
     - ``murphi_ack_behind_r2t.txt``
   * - messages, ``FAULT_CREDIT_ON_WAIT``
     - R2T credits not conserved, 7 steps
     - ``murphi_credit_held_while_waiting.txt``
   * - messages, ``FAULT_DISABLE_KEEPS_WAITING``
     - a waiting R2T of a disabled QP, 9 steps
     - ``murphi_disable_deletes_waiting_r2t.txt``
   * - messages, ``FAULT_DOORBELL_ACROSS_REUSE``
     - SQ tail does not count the posted capsules, 5 steps
     - ``murphi_doorbell_across_reuse.txt``
   * - messages, ``FAULT_FULL_SQ``
     - SQ tail does not count the posted capsules, 3 steps
     - ``murphi_full_sq.txt``
   * - pipeline, ``FAULT_NO_FIRST_ISSUE_RULE``
     - macro read and written in one cycle, 5 cycles
     - ``murphi_first_issue_rule.txt``
   * - pipeline, ``FAULT_NO_SECOND_ISSUE_RULE``
     - read misses a newer write, 5 cycles
     - ``murphi_second_issue_rule.txt``
   * - pipeline, ``FAULT_BUILDS_FIRST``
     - event waits too long for P0, 11 cycles
     - ``murphi_event_priority.txt``
   * - pipeline, ``FAULT_QUEUE_STATE_LAST_WRITER``
     - queue-depth credit not conserved, 11 cycles
     - ``murphi_queue_state_merge.txt``
   * - pipeline, ``FAULT_CONFIG_ON_READ_DATA``
     - read misses a newer write, 6 cycles
     - ``murphi_config_write_merge.txt``
   * - pipeline, ``CHECK_STREAM_LATENCY``
     - event waits two cycles beside a streaming QP, 14 cycles
     - ``murphi_latency_beside_stream.txt``

The test cases are in ``tests/cases/``. Each gives the model's trace in
brief, a sequence at the block's ports and the expected outcome.
