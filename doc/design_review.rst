Coyote-TXS design review
========================

The plan of Coyote-TXS was reviewed against its requirements before design
work began. Each finding is a concrete case, worked through the plan, that
fails. Each was fixed in the plan or settled by a rule of the interface. The
last column names the testbench run or flow step that covers the case, whose
result is recorded in the run records.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a descriptor FIFO of 4, ``desc_ready`` low and three entries
       full, a configuration read takes the last entry just before a granted
       build reaches P3. The build's descriptor has no room after ``snd_nxt``
       has moved, which leaves a hole in the TCP stream.
     - serious
     - An operation that pushes a descriptor reserves its entry before it
       issues. A configuration read waits in the ingress buffer while no entry
       is free.
     - ``backpressure``
   * - 2
     - Minimum capsules at 200 million a second, each with a completion, an
       ACK for every two and a doorbell for every eight, need 1.625 other
       operations per descriptor. With one slot in four left for them the
       rate falls to about 5.25 cycles per descriptor.
     - serious
     - SQ head, tail and credit are held in flops in the eligibility array,
       so doorbells and completions take no pipeline slot. ACK, R2T and
       configuration events are limited to one per four cycles at full rate.
     - ``workload``
   * - 3
     - QP 5 has two large writes outstanding, and the target sends a legal
       R2T for the second while the first burst is open. Dropping it stalls
       the command until the host times out. Holding the event port instead
       deadlocks behind the ACKs that the first burst needs.
     - serious
     - A shared wait queue of 16 R2Ts in flops, oldest first for each QP,
       loaded by the build that ends a burst. The plan's hold at ingress was
       later replaced by R2T credits (later cases 1 and 4).
     - ``r2t``
   * - 4
     - QP 7 builds in cycles 0, 4 and 8. An ACK for QP 9 accepted in cycle 2
       loses cycle 3 to the build's write and cycle 4 to the next build, and
       is eligible in cycle 9, seven cycles after it was accepted.
     - minor
     - An event that has waited one cycle goes ahead of a build, and grants
       are paced from the previous grant, not from its issue. The worst case
       is six cycles.
     - ``latency``
   * - 5
     - Both doorbell FIFO pointers are at 5 (empty). A doorbell reset clears
       the write pointer to 0, which changes three Gray bits at once, so the
       core side can pop stale entries. A stale tail then makes many slots
       look posted, and commands go out under IDs still in use.
     - serious
     - Neither side clears its pointer alone. A side in reset freezes it and
       holds a request until the other side acknowledges, so a one-cycle reset
       is seen. Both pointers clear together while ``db_ready`` is low.
     - ``doorbell_reset``, ``core_reset``
   * - 6
     - QP 9 is idle with head and tail at 20. The host rings tail 21 and
       ``db_rst_n`` falls while the doorbell crosses. If the reset discards
       it, no later doorbell comes and the command waits for the host's
       timeout.
     - serious
     - After a doorbell reset the core first takes each doorbell accepted
       before it. After a core reset the FIFO is discarded because all QPs
       are disabled, and the host rings again after enabling them.
     - ``doorbell_reset``
   * - 7
     - With a buffer of 8 KiB, an R2T for command 5 at offset 4096 and length
       8192 makes the last PDUs address command 6's data. A command ID at or
       above the SQ size leaves the QP's buffers, and 0xFFFFF000 + 0x2000
       wraps a 32-bit check.
     - serious
     - The R2T is checked with a 33-bit ``offset + length`` against the
       buffer length, a command ID below ``sq_size`` and a nonzero length. A
       failing R2T sets sticky error flags and is dropped.
     - ``r2t``
   * - 8
     - Software rewrites a context slice that it read earlier to change one
       setting. Builds have advanced ``snd_nxt`` since, so the write restores
       the old value and PDUs reuse sequence numbers.
     - serious
     - Configuration writes carry byte enables, P2 merges them onto the
       forwarded record, and fields are byte-aligned.
     - ``config``
   * - 9
     - An eligibility group's clock gate enabled only by its write strobe
       stops the clock during reset. The enables are never cleared, so QPs
       stay enabled after a core reset.
     - minor
     - Each clock gate's enable includes the reset.
     - ``core_reset``, four-state reset simulation
   * - 10
     - ``evt_ready`` is registered, so at the edge where ``rst_n`` is first
       sampled low it is still high. A transfer offered there looks accepted
       and is lost.
     - minor
     - A transfer needs its domain's reset high at the sampling edge
       (Coyote-TXS interface, section Ports).
     - ``core_reset``, ``doorbell_reset``
   * - 11
     - A disable of QP 3 is in P3 in cycle 3 while a stale grant issued a
       build for QP 3 in cycle 2. The build sends a descriptor for a disabled
       QP.
     - minor
     - A build reads the QP's enable and queue state in P2 and becomes a null
       build.
     - ``qp_reuse``
   * - 12
     - A split minimum above MAXH2CDATA turns every grant for the QP into a
       null build, and a class weight of 0 has no defined behaviour.
     - minor
     - A write that leaves an enabled QP's context contradictory, an enable
       of such a context and a weight of 0 are rejected and flagged.
     - ``config``
   * - 13
     - The macro row is 189.8 um wide. A 2:1 core at 53% is that wide only
       with at least about 3,900 um2 of cells (about 32,000 cells), and a gap
       under 14 um beside a macro gets no taps.
     - minor
     - The limit is stated, short gaps are blocked, and spare width goes into
       the channels or one end. A smaller design gets a new floorplan, not a
       lower utilization.
     - synthesis cell area, floorplan check
   * - 14
     - The P2 eligibility terms as a chain of adders (window-limited length,
       minimum with the remainder, header and split minimum, compare) are
       about 55 gate levels, 1.35 ns at the slow corner.
     - minor
     - Each check is one carry-save compare, about 800 ps.
     - placed timing at the slow corner
   * - 15
     - The kit's model of ``fakeram_256x64`` ORs written data into the word,
       so a simulation with it reads wrong data.
     - minor
     - The project's own model, with the same ports, is used in all
       simulations.
     - each testbench run, gate-level simulation

Later reading of the plan
-------------------------

A later reading of the plan, with the same method, found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - QP 5 has a burst open and its window closed. Sixteen more R2Ts for QP
       5 fill the wait queue, and the next one is held at the event port. The
       ACK behind it, which would open the window, is never accepted, so no
       build ends the burst and the block hangs.
     - serious
     - R2T credits. The block never holds an R2T at ingress, and the receive
       engine sends other events past the R2Ts that it keeps.
     - ``r2t``
   * - 2
     - QP 3 is closed with a burst open and two R2Ts waiting, and is reused
       for a new connection. The old R2Ts are built as H2CData PDUs of the new
       connection, and the old SQ head, tail and credit miscount its
       commands.
     - serious
     - Enable and disable operations on the QP control word (Coyote-TXS
       interface, section QP control and queue state). A disable clears the
       QP's state and R2T entry and deletes its waiting R2Ts. An enable checks
       the context and starts from a clean queue state.
     - ``qp_reuse``
   * - 3
     - ``sq_size`` is 4 and ``credit_init`` 3, with commands in slots 0, 1 and
       2 outstanding. The completion of slot 2 comes first, the host posts to
       slot 3, that completes too, and the next post goes to slot 0 while its
       first command is still outstanding. Two commands then share command
       ID 0.
     - serious
     - None in the block, because a completion carries only a count. The host
       must not post to a slot, or reuse its buffer, until that slot's
       previous command has completed (Coyote-TXS interface, section
       Completion).
     - ``ordering``, ``random`` (out-of-order completions)
   * - 4
     - The wait queue holds 15 R2Ts when two R2Ts for busy QPs are already in
       the pipeline. Each saw a free entry at ingress, so the second finds the
       queue full in P3.
     - serious
     - R2T credits. At most 16 R2Ts are held in the pipeline and the wait
       queue together.
     - ``r2t``
   * - 5
     - QP 7 alone requests the R2T class, with a burst of one PDU, while the
       command class is busy. The next grant is resolved from requests
       sampled before QP 7's build updates it, picks QP 7 again and becomes a
       null build, so that four-cycle slot sends nothing. With short bursts
       the rate falls below one descriptor in four cycles.
     - serious
     - The in-flight mask. A granted QP is masked in its class until its
       build's P3, unless its more bit says at least two more PDUs are ready.
     - ``workload``

Review of the R2T credit change
-------------------------------

Adding ``evt_credit`` changed the architecture, so the change was reviewed in
the same way, by the cases below. None of them shows a fault in the design.
The last one asks for a constraint.

.. list-table::
   :header-rows: 1
   :widths: 40 42 18

   * - Case
     - Outcome
     - Covered by
   * - Credits at 0. QP 5 has a burst open, its window closed and 16 R2Ts
       waiting. The receive engine keeps a seventeenth R2T and sends the ACK
       that opens the window.
     - The ACK is accepted, since no R2T is held at ingress. Builds run the
       burst, the last one loads the oldest waiting R2T and returns its
       credit, and the kept R2T is then sent.
     - ``r2t``
   * - A disable deletes 16 waiting R2Ts at once.
     - Their credits are returned one a cycle, oldest first, over 16 cycles.
       ``STATUS`` shows the credits in use meanwhile.
     - ``qp_reuse``
   * - A core reset with credit returns pending.
     - ``evt_credit`` is low during the reset, the pending returns are
       dropped, and both sides start again from 16 credits. The receive
       engine's count must be reset with the block's core reset.
     - ``core_reset``
   * - An R2T sent with no credit left.
     - It is dropped and sets bit 3 of ``ERROR``, and the wait queue is not
       touched.
     - ``r2t``
   * - South-edge pin count.
     - The edge grows from 388 to 389 pins, with ``evt_credit`` third from
       the west in the transmit engine's order. A 210 um edge has about 4,400
       M5 tracks, so the pins take under a tenth of them.
     - floorplan check
   * - Timing of ``evt_credit``.
     - It leaves a register with the 625 ps output budget of the other
       core-clock outputs. The sign-off limits list it among those outputs,
       and the functional constraints give it that budget.
     - placed timing at the slow corner

Review of the issue and pacing changes
--------------------------------------

Two later changes to the context pipeline and the arbiter were reviewed in the
same way. P0 now issues at most every other cycle, and an uncontended event
goes ahead of the granted build. The arbiter paces grants by tokens, one every
fourth cycle with at most two held and grants at least three cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 40 42 18

   * - Case
     - Outcome
     - Covered by
   * - With the plan's rules, builds for QP 7 and an ACK for QP 9 issue in
       consecutive cycles, so their P3 writes block the two slots three
       cycles later. An ACK beside a streaming QP then reaches the trace at
       edge 7.
     - With issues every other cycle, P3 writes fall between issue slots, and
       the ACK waits at most one cycle. The trace is sampled at edge 6.
     - ``latency``
   * - A saturated event stream, with the plan's rule that an event that has
       waited goes first, takes every slot that a build needs.
     - Only an uncontended event, or a read that found the FIFO full while
       no build is owed, goes ahead of a build. ACK, R2T and write events
       three cycles apart bring builds to one in six cycles, closer events
       leave them one in four, and reads take turns with them. Contended
       events can take longer than six cycles, which the bound allows.
     - ``workload``, ``class_weights``
   * - A build loses a cycle to an event, and the strict four-cycle grant
       spacing never recovers it.
     - The held token lets the next grant follow after three cycles, and the
       long-run rate stays one grant in four cycles. At most two grants are in
       flight, which an assertion in the arbiter checks.
     - ``class_weights``
   * - A QP-control read and a completion for the same QP close together in
       the stream.
     - Completions wait in the ingress buffer while a QP-control access is in
       P1 to P3, so the read returns the credit with exactly the completions
       that came before it.
     - ``backpressure``

Review of the first full layout
-------------------------------

The routed layout of run r04, which passed the sign-off, was read again for
faults that the checks do not show. Each finding below is a concrete case.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The drop analysis fed each rail at points every 54 um, 27 um apart for
       the two rails, and called them bumps. A flip-chip's bumps stand about
       150 um apart, so no chip provides that feed, and the 1.52% of run r04
       rested on it.
     - serious
     - The chip's grid joins the block's M9 straps from Pad-layer straps,
       each rail every 54 um, and the integration notes state it as a
       requirement. Trial analyses at 108 and 81 um gave 3.27% and 2.58%;
       at 54 um every alignment gave at most 1.45%.
     - drop check of run r05
   * - 2
     - The starting utilization of 53% counts the netlist before the
       floorplan swaps in scan flops and adds taps. With them the start is
       57.5%, and placement reports 59%, which the specification did not
       say.
     - minor
     - The specification's floorplan section states which netlist the 53%
       counts and the start with scan flops. The outline is kept.
     - floorplan stage of run r03
   * - 3
     - Five mutants survived the mutant check. One of them, a minimum grant
       spacing of four cycles in place of three, lowers the descriptor rate
       beside events, which no run measured.
     - serious
     - The ``latency`` run measures the rate beside events. The other four
       are proved to change no defined output (Coyote-TXS specification,
       section Surviving mutants).
     - ``latency``, ``make mutant-proofs``
   * - 4
     - Hold at FF was +6.7 ps, set by the ``scan_in`` ports and scan shift
       paths, and flat timing at the chip can read a block's hold 4 to 6 ps
       worse than the block alone.
     - serious
     - The ECO stage repairs hold to 12 ps in its own timing. The sign-off
       reads +12.3 ps after it.
     - slack check of run r05, ``make hold-classes``

Release 1.1 review
------------------

The plan of release 1.1, which adds clock gates to the arbiter and the
eligibility array to lower the standard cells' power, was reviewed in the same
way before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1.1-1
     - QP 5 is enabled with credit 8, an open window and SQ head equal to
       tail, so it requests nothing. A doorbell rings tail 1 and opens only
       the tail's gate. With a stored request that no event recomputes, the
       capsule is never sent. A completion that lifts credit from 0 stalls
       alike.
     - serious
     - The command request is formed from the held fields (window, head not
       equal to tail, credit not zero), not stored.
     - ``doorbell_alone``, ``completion_alone``, after ``doorbell_reset``
   * - 1.1-2
     - In one cycle a build takes a capsule for QP 3 while a held completion
       for QP 9 applies, and one credit bus cannot carry both. A doorbell for
       QP 4 in the cycle that enables QP 200 loads tail 7 into QP 200.
     - serious
     - The credit keeps a select per QP between the completion and the
       update, and the tail's clear on enable stays a term per QP.
     - ``credit_merge`` and ``doorbell_merge`` after ``ordering``,
       ``doorbell_beside_enable`` after ``qp_reuse``
   * - 1.1-3
     - About 1,024 field gates on the free-running clock would take more
       clock power than the whole gated array costs in release 1.0.
     - minor
     - The field gates are nested under the 16 group gates, and each change
       is kept only if the measured power falls.
     - power by group before and after, run r09
   * - 1.1-4
     - Without the hold terms the start falls below 53%, and a floorplan
       check that holds 53% within half a point fails on the fixed outline.
     - minor
     - The floorplan check holds die and core equal to release 1.0's and the
       start at or below 53%. The specification gives the reason.
     - floorplan check, ``die_widened`` fault
   * - 1.1-5
     - Gating the context pipeline's control flops by their own stage's valid
       holds them at 1 once the stage empties, so nothing issues again and a
       descriptor is pushed every cycle. Gating its P3 write data per macro
       leaves stale command data and R2T words for the descriptors and the
       wait queue.
     - serious
     - The pipeline is not gated further. Its control flops stay
       free-running, and its write data is loaded on every valid operation.
     - power by unit, run r08
   * - 1.1-6
     - A sample gate opened by a registered write strobe takes an ACK's
       request at edge 6 in place of 5. The trace comes from P3 and still
       reads 5, and the descriptor rate does not change, so no port test of
       release 1.0 fails.
     - serious
     - The sample gate is decided from the arbiter's own inputs, an RTL
       assertion holds the sample to the masked requests of the cycle before,
       and the arbiter is proved equal to release 1.0's.
     - the assertion in every bench run, ``idle_latency`` after
       ``core_reset`` (descriptor at edge 12), ``make release-proofs``
   * - 1.1-7
     - The hold buffers were named as a lever, but they come from the 12 ps
       hold repair on scan hops and at the SRAM inputs, both kept, and the
       array's new gated branches add scan crossings.
     - minor
     - The hold buffers are not a lever, and those that the new branches add
       count as the array's cost.
     - hold buffers before and after, run r09

The runs named in the last column are runs of the main bench ``txs_tb``.
Those for 1.1-1, 1.1-2 and 1.1-6 start after another run of the bench, as
``design.json`` lists them (Coyote-TXS specification, section Testbench), and
each is seen to fail on a planted fault of its case in ``make bench-faults``.
They passed in the bench check of run r13.

Release 1.2 review
------------------

The plan of release 1.2, which adds a 1 GHz grade of the block beside the
800 MHz grade, was reviewed in the same way before the grade's first run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1.2-1
     - The first plan took the outside share of each core port as a fraction
       of the period (448 ps on events, 500 ps on descriptors). The grade
       drops into the same place on a chip, so the neighbours and the wires
       to the south pins stay as they are. On release 1.1's layout
       ``evt_data`` needs about 526 ps from pin to setup: with 560 ps outside
       the path misses by 121 ps, with the scaled 448 ps by only 9 ps, and
       112 ps of every input and 125 ps of every output would move onto the
       chip unseen.
     - serious
     - Every port budget stays in picoseconds as at 800 MHz (560, 625 and
       800 ps), which leaves 375 ps inside for inputs and 250 ps for outputs.
       ``desc_ready`` is named with the 560 ps inputs.
     - the grade's SDC and the sign-off's ``sdc`` and ``slack`` checks; the
       input and output port classes at every stage of runs r14 to r27, and the sign-off of runs r28 and r31
   * - 1.2-2
     - ``rst_n`` enters the enables of the array's group and QP gates, the
       descriptor FIFO's, the ingress and the pipeline's gates. An enable is
       timed at the gate's clock pin, which leads the registers by the gate
       and the tree below it, so the reset has about 175 ps there (run r14),
       where release 1.1's layout takes about 508 ps to its worst endpoint. A
       reset register cannot help, because the testbench checks that
       ``evt_ready`` rises at edge R.
     - serious
     - The reset is a planned tree from its port buffer, with the gates'
       enables on leaves of their own nearest the root, and is read as two
       path classes (to gate enables, to registers) at every stage.
     - the reset classes in runs r14 to r27 (+7.0 ps to gate enables and
       +22.8 ps to registers on the final layout) and the sign-off's
       ``slack`` check of runs r28 and r31
   * - 1.2-3
     - The flow stops before detailed routing when setup at global routing
       misses by more than 5% of the period. Three attempts that each end near
       -60 ps would leave no DEF, GDS, DRC, LVS or views to hand off.
     - minor
     - The stop is a setting of each grade (``setup_stop_fraction``), and the
       best attempt is routed to the end and signed off, with its misses
       listed.
     - the stage reached in each run record (r14, r20, r21 and r24 stopped
       before detailed routing; r15 on were routed to the end)
   * - 1.2-4
     - A P2 compare rewritten in the context pipeline changes the 800 MHz
       netlist, so release 1.1's final DEF can no longer be rebuilt from main,
       and gives the mutant check a new draw that the locked bench may miss.
     - serious
     - With an RTL change, release 1.1 is rebuilt from its own commit, the
       800 MHz grade on the new RTL is a new layout signed off at the release
       bars, and a draw that the bench misses is reported.
     - no RTL change was made; the 800 MHz grade rebuilt from main gave
       release 1.1's final DEF byte for byte (runs r23, r29 and r31)
   * - 1.2-5
     - The function step with mutants took 648 s for one configuration in
       r13. Repeating it at ``+period_ns=1.0`` would take about 1,300 s for
       the two in sequence, and side by side they load the machine while the
       bench already uses 32.5 of its 40 s.
     - minor
     - CI runs the function checks once, under the 800 MHz grade, and for the
       1 GHz grade its design check, its flow to placement, its floorplan and
       scan check and an early sign-off run.
     - CI's run time and the bench's time in runs r30 and r32 (12 of 12
       steps in 522 s, bench 16.2 s)

Release 1.3 review
------------------

The plan of release 1.3, a late change of function made by ECO on the routed
databases of both grades, was reviewed in the same way before its first run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1.3-1
     - The 1 GHz grade's worst path is ``rst_n`` into the enable of an array
       group gate, at +10.1 ps in sign-off. The flag reads all 256 enables, so
       the patch lands among the group gates and their tree leaves; a 256-way
       select puts 128 loads on ``doorbell_qp[0]``, which also feeds the tail
       and group gates; and an incremental route moves neighbouring wires.
     - serious
     - The select is 16 group-local selects joined by a 16-input OR. The
       patch taps only register outputs and ports, never a net inside the
       start's logic, and a tap gets the smallest buffer at its driver where
       the driver has under 150 ps of slack or the tap adds more than two
       loads or 80 um of wire. Only the patch's nets and the start nets whose
       pins changed are routed again. The reset and doorbell into gate enables
       and the flag are path classes of their own.
     - the path classes before and after in run r33 (1 GHz: reset into gate
       enables +7.0 to +6.7 ps in the flow) and the sign-off's ``slack``
       check of runs r37 to r39 (1 GHz +9.0 ps against +10.1 ps, on the same
       reset path); the router's moves of other nets were not held (1,984
       nets rerouted at 1 GHz)
   * - 1.3-2
     - QP 4 is disabled; in the cycle in which P3 enables QP 200 the core
       takes a doorbell for QP 4. An OR of the tail writes reads 1 (QP 200's
       tail is cleared) and misses the drop. Without ``update_valid``, a ring
       just after an enable that was written sets the flag, since
       ``update_enable`` and ``update_qp`` stay held.
     - serious
     - The flag is formed from its own terms, with ``update_valid``. The
       directed run sweeps a disabled QP's doorbell over the cycles around
       another QP's enable and disable, rings just after an enable with the
       pipeline idle, and makes an access in the first cycle after each reset.
     - the bench's run ``doorbell_dropped``, which fails on six planted
       faults of the changed RTL, among them the flag taken from the tail
       writes and the flag without ``update_valid``
       (``make GRADE=coyote_txs_eco bench-faults``)
   * - 1.3-3
     - The grade's ECO rounds lock only cells whose master is unchanged, so a
       resized start cell moves; they take out all fill, run repair over the
       whole block and repair hold everywhere to 12 ps. In r27 they added
       1,502 and 115 cells.
     - serious
     - The late change has its own step. Every start cell and net is
       dont-touch, the new cells are legalized alone with every start cell
       locked, fill gives way only under new cells, and hold is repaired on
       the new paths and scan hops alone.
     - the ``frozen`` check and the goals of runs r37 to r39: 0 cells moved
       and 0 resized, 494 and 573 cells added, 5 removed at each grade
   * - 1.3-4
     - CI has only placed databases, whose DEF never has the release's MD5
       and which lack the final nets that the patch connects to; a second
       function step would repeat the bench and mutants.
     - minor
     - CI runs the function checks once, on the changed copy, and only
       ``lock`` and ``design`` on the frozen grades. It proves the base
       netlist with its patch equal to the changed RTL's netlist, with no MD5
       guard, and leaves the ECO on the routed database to ``make signoff``.
     - CI's steps and time in its run record (r40: 20 of 20 in 658 s)
   * - 1.3-5
     - A proof with bit 5 left out drops ``read_data[5]``, which also carries
       ``r2t_weight[5]``; raising ``ERROR_BITS`` to 6 widens the error ports of
       other units; a thirteenth bench entry fails the design check.
     - serious
     - ``ERROR_BITS`` stays 5 and ``txs_config`` has an input of its own. The
       changed units are proved equal to the frozen ones at every output,
       ``read_data[5]`` included, with the new input held at 0. The directed
       run is chained behind the ``config`` entry and reads ``CLASS_WEIGHT``
       with bit 5 of a weight set.
     - ``make change-proofs``: ``txs_eligibility`` equal in 32 s and
       ``txs_config`` in under a second, and each proof fails on its fault
       patch; the sign-off's ``design`` and ``bench`` checks of runs r37 to
       r39

Release 1.4 review
------------------

The plan of release 1.4, a compact derivative of the 800 MHz part laid out
afresh in an outline 20% smaller, with spare cells, was reviewed by reading
before its first run. Its four findings are serious.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1.4-1
     - The floorplan check holds the start to 53% with release 1.0's die and
       core; at 53% the derivative's smallest die is about 35,400 um2, so
       the 29,844 um2 outline fails it. The plan took the floorplan figure
       before the scan swap for the start of placement, which the scan flops
       and taps raise by about 11%.
     - serious
     - The 53% and release 1.0's die and core stay with the grades and their
       late changes. The derivative's floorplan check reads its own targets:
       its die, aspect and core, and a start bound of 64% derived in the
       floorplan document. The document gives the floorplan figure, the
       start after the scan swap and the routed figure, and derives the
       placement density from the start after the swap.
     - the derivative's floorplan check (``make GRADE=coyote_txs_compact
       check-floorplan``: 62.35% against 64%, 67.73% after the swap, run
       r43), which fails on a die over the area, an aspect out of range and
       a start over the bound among its fault runs
       (``make GRADE=coyote_txs_compact check-faults``, run r43); Coyote-TXS compact derivative: floorplan,
       sections Outline and Placement density and start bound
   * - 1.4-2
     - A 2:1 die of 244 x 122 um is within 0.3% of the goal, so outline
       trials can only shrink, and a larger trial misses the goal; entry to
       detailed routing at 5% of the period admits -62.5 ps.
     - serious
     - The trials are floorplans inside the capped outline: aspect 2.0 and
       1.9 and the placement density. A trial goes to detailed routing only
       with no overflow and setup no worse than -20 ps after global routing.
       The reserve outline is about 31,700 um2, with the goal listed as a
       miss.
     - the trial records of run r42: trials A, B and C at global routing,
       each with overflow (none), gcell edges over capacity (2,574, 2,508,
       195), congestion map and worst slack by path class (+49.8, +46.9,
       +59.6 ps); the reserve outline was not needed
   * - 1.4-3
     - A spare flop with its clock tied is an unclocked register and fails
       ``constrained``; one taken onto a ``clk`` leaf has no leaf at global
       placement, where CI's early run reads the database; spares made after
       the stitching sit outside every chain.
     - serious
     - The groups are made right after global placement, ahead of the
       stitching. Each spare flop has its clock on ``clk``, its D tied low
       and its scan enable on ``scan_en``, and is stitched into the nearest
       ``clk`` chain behind its nearest flop. Gates are dont-touch, flops
       not.
     - the ``constrained`` check of the whole sign-off (run r43) and of CI's
       early run on the placed DEF; the floorplan check's items on spare
       flops in the chains (6, 7, 5, 4, 9, 8 and 6 in chains 0 to 6, fails
       on a flop taken out of its chain); the scan shift simulation of the
       final netlist, 8 of 8 chains (run r43)
   * - 1.4-4
     - The bar is release 1.3's 5.65 mW of standard-cell power, measured
       without spares. About 150 groups with a clocked flop each at about
       1 uW would cost about 0.15 mW.
     - serious
     - Spare flops go into 45 groups only, one point in three, within the
       40 to 60 asked; the rest of the 1% is gates with tied inputs. The
       bar stays.
     - the power figures of the whole sign-off, run r43, beside release
       1.3's: total 48.21 mW against 48.31 mW, met; standard cells
       5.688 mW against 5.65 mW, missed by 0.038 mW, since with their share
       of the ungated clock tree the 45 spare flops cost about twice the
       1 uW a flop priced here (run r43's record)

Release 1.5 review
------------------

The plan of release 1.5, four mends of the function carried to the three
levels of release 1.3's function by new layouts, was reviewed by reading and
by simulation on a copy of the changed RTL before the levels' sign-off. Its
findings are two serious and one minor.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1.5-1
     - Each of the mends' planted faults passes all twelve bench entries of
       the changed copy, and the reference model still requests on
       ``min(remaining, split_min)`` and takes a write that leaves an R2T
       entry valid with nothing remaining, so no run can catch them.
     - serious
     - The model takes the new request and write rules. Runs
       ``error_flag_order``, ``empty_h2c_window``, ``read_behind_builds``
       and ``reads_beside_builds`` are chained behind existing entries, and
       every H2CData descriptor of every run is checked for a data length of
       at least 1. Each fault is listed in the bench-fault runs.
     - the four runs; ``make GRADE=coyote_txs_eco bench-faults`` (six
       faults of release 1.5, each caught by its run)
   * - 1.5-2
     - Reusing the level names for new layouts means main no longer
       rebuilds release 1.3's two changes or release 1.4's derivative, and
       the plan gave no reason for leaving the ECO route and the spares.
     - serious
     - The level names are those of the locked limits and stay. Releases
       1.3 and 1.4 rebuild from their release commits (25c91d5, 68e7705),
       as release 1.0 does from its own; the grades still rebuild releases
       1.1 and 1.2 from main. The reasons stand in the specification
       (section Release 1.5), and the late change's scripts stay in the
       tree, naming the commit at which they run.
     - the README's release 1.5 section; run record r47
   * - 1.5-3
     - With the blocked read first, configuration reads back to back and a
       transmit engine taking one descriptor in four cycles leave a
       streaming QP 4 H2CData PDUs in 4,000 cycles against 997 before.
     - minor
     - A read that goes ahead of a granted build leaves the build owed the
       next slot, so reads and builds that contend take turns.
     - ``reads_beside_builds``; the fault ``owed_build_ignored``
