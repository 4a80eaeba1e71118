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
``gcc -O2 -mcx16 -pthread``, and runs it with a limit of 300 s. The checked
models run on 4 threads. The script then turns on each deliberate fault in
turn and requires the counterexample that the fault must produce. A fault is
a constant in the model, false in the checked version, that the script sets
true in a copy. Fault runs use one thread, so that each trace is the shortest
one and the same in every run. The wait-index run of the same-QP fault is the
exception: its trace lies too deep for one thread, so it runs on 4, and the
trace it reports is often longer than the shortest one and varies between
runs. The script exits non-zero on any error, missing counterexample or
time-out, and leaves the logs and traces in ``build/model/``.

.. list-table:: One run on the shared 15-core machine, 4 threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - messages
     - 1,357,872
     - 3,891,724
     - 47 s
   * - pipeline
     - 2,476,059
     - 14,787,940
     - 70 s
   * - pipeline, stream check
     - 16,873
     - 40,879
     - under 1 s

The whole script, with every fault, takes 6 to 8 minutes, most of it spent
compiling the 16 verifiers.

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
one-entry ingress, the host can ring QP 0, and the arbiter can load the grant
register. A completion at the head of ingress leaves without a slot and
updates the queue state, but waits while a disable (a QP control access) is
in P1 to P3. P0 keeps the two issue rules of the design: it never issues in
the cycle after an issue, and never while an older operation in P3 writes a
macro. When it may issue, it takes an uncontended event first, then the
granted build, then any other event. An event is uncontended when it was
accepted three cycles or more after the previous accepted event. P1 takes the
read data, or the write data of the operation in P3 when the QP matches and
P3 writes. P2 computes the operation and finds the index of the QP's oldest
waiting R2T. P3 writes the record and the eligibility vector, removes the
wait-queue entry at that index, and merges its queue-state update with the
doorbell and completion of that cycle.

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
     - 1 entry, which takes an event only when it is empty
   * - Grant pacing
     - one token every fourth cycle, two held, grants at least 3 cycles
       apart
     - grants at least 3 cycles apart, tokens only in the stream check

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
  overflows, a build removes a wait-queue entry of its own QP, no descriptor
  names a disabled QP, and at most two grants are in flight.
- Timing. An uncontended event reaches P3 by the fifth cycle after the edge
  that accepted it, so its trace entry is sampled at edge 6 at the latest.
  An event waits at most 6 cycles at the head of ingress and a granted build
  at most 5 cycles for P0, so nothing starves in a model that leaves out
  configuration reads and the descriptor FIFO. A read's progress behind
  builds, and the builds' beside a stream of reads, are checked by the
  testbench's runs ``read_behind_builds`` and ``reads_beside_builds``, not by
  the model.

The stream check (``CHECK_STREAM_LATENCY``) runs the same model beside a
stream. QP 0 has a burst that never ends, and the arbiter grants it R2T
builds under the exact token pacing. QP 1 takes ACK and R2T events whenever
ingress is empty, and nothing else arrives. Every build of QP 0 sends a PDU
and writes, so P0 meets the most write-backs that a stream can give.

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
- The design meets the trace bound of the interface. An uncontended event
  waits at most one cycle for P0, because a cycle blocked by either issue
  rule is followed by a free one, and there the event goes ahead of the
  build. Its trace entry is sampled at edge 6 at the latest, beside a stream
  as elsewhere. With the plan's order, in which an event goes ahead of a
  build only after it has waited a cycle, an event that arrives with a grant
  loses the free cycle to the build and is sampled at edge 7. Both the
  checked model and the stream check show this in 9 cycles.
- A contended event waits at most 6 cycles at the head of ingress, behind
  three builds whose grants come three cycles apart. A granted build waits
  at most 5 cycles, behind two uncontended events and one write-back.
- The plan's same-QP rule does not suffice in place of rule 2. It lets two
  operations on different QPs issue in consecutive cycles. An uncontended
  event for the second QP is then held one cycle by the same-QP rule and one
  by the first operation's write-back, and is sampled at edge 7. It also lets
  the wait queue change between P2 and P3 of a build. The design carries the
  index of the QP's oldest waiting R2T from P2 to P3, and a disable of another
  QP in P3 can delete an entry below it in between, so the build would load
  the wrong entry. Under rule 2 no operation is in P3 while another is in P2,
  which keeps the carried index valid.
- Completions behind a disable wait until it has left P3 and are then
  dropped for the disabled QP, with no update lost.

Decisions in the models
-----------------------

- The receive engine keeps an R2T without a credit by not sending it yet.
  The target's R2T and the engine's send are one step, and the delay covers
  any time the engine holds it.
- The host frees a slot when the target sends the completion, so a new
  command in that slot can reach the block before the completion's credit.
- An operation writes the macros where the design's P3 does. An ACK or R2T
  for a disabled QP, an R2T that goes to the wait queue and a null build
  write nothing and block nothing. Every other operation writes, even when it
  changes no field, and a build that sends a PDU always writes, because
  ``snd_nxt`` advances.
- The wait queue keeps its entries oldest first. P2 finds the QP's oldest
  entry, and P3 removes the entry at the index found in P2, as the design
  does, after checking that it still belongs to the QP.
- Completions pass ingress in stream order, so a completion never overtakes
  an event that waits for P0. The target can still complete commands after a
  disable, so completions can follow it in the stream.
- The arbiter may grant any QP in any class whenever the last grant was at
  least three cycles earlier and the grant register is free or being taken.
  This includes every grant that the tokens allow, so what holds here holds
  under the tokens, and it covers every stale request that the real
  arbiter's sampling can produce. The QP and class of a grant are chosen
  when the build issues, because nothing depends on them before P0. The
  stream check keeps the tokens exactly, so that the stream is paced as in
  the design.
- Ingress takes an event only when it is empty at the start of a cycle, so
  every event enters an empty buffer and is uncontended exactly when it
  comes three cycles or more after the one before.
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
  R2T on its QP 1. The completion hold is therefore checked only behind a
  disable, and not for the QP control read and the enable that it is meant
  for.
- The second entry of the event ingress in the pipeline model. No event
  enters behind another or in the cycle in which the head leaves, so the
  model shows no event that is contended only because the buffer was not
  empty. A version that also took an event in the cycle in which the head
  leaves explored 6.5 million states in 197 s, too close to the limit to
  keep.
- The token pacing outside the stream check. The checked model allows more
  grants than the tokens do, so its bounds hold for the design but the
  design may not reach them. A version with the exact tokens, and the
  arrival above as well, had not finished after 600 s and 16.7 million
  states.
- The eligibility array's one-cycle completion register. In the model a
  completion updates the queue state in the cycle in which it leaves
  ingress.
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
   * - pipeline, ``FAULT_SAME_QP_RULE``
     - uncontended event sampled at edge 7, 11 cycles
     - ``murphi_same_qp_rule.txt``
   * - pipeline, ``FAULT_SAME_QP_RULE`` with ``CHECK_WAITS`` false
     - build loads another QP's waiting R2T, 16 cycles at the shortest
     - ``murphi_wait_index.txt``
   * - pipeline, ``FAULT_WAITED_EVENT_FIRST``
     - uncontended event sampled at edge 7, 9 cycles
     - ``murphi_event_priority.txt``
   * - pipeline, ``CHECK_STREAM_LATENCY`` with ``FAULT_WAITED_EVENT_FIRST``
     - uncontended event sampled at edge 7, 9 cycles
     - ``murphi_latency_beside_stream.txt``
   * - pipeline, ``FAULT_QUEUE_STATE_LAST_WRITER``
     - queue-depth credit not conserved, 11 cycles
     - ``murphi_queue_state_merge.txt``
   * - pipeline, ``FAULT_CONFIG_ON_READ_DATA``
     - read misses a newer write, 6 cycles
     - ``murphi_config_write_merge.txt``

The stream check without a fault is a pass run and has its test case in
``murphi_latency_beside_stream.txt`` as well. The test cases are in
``tests/cases/``. Each gives the model's trace in brief, a sequence at the
block's ports and the expected outcome.
