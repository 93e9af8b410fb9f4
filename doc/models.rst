Protocol models
===============

The replay protocol of Tickseed-MPF is small but full of races. A slot can be reissued while its
old copy is still in a controller, a completion can meet a timeout on the same slot, and a slot is
reused while late completions for it may still be on their way. We check the protocol with two
Murphi models in ``models/``, run by ``make model`` with rumur. The message model checks the
protocol rules of the block plan (Protocol rules) one whole operation at a time. The pipeline model
checks the metadata bank pipeline, which reads a slot in stage A and writes it in stage W, cycle
by cycle, with the stalls that the plan states and no bypass.

Both models use the same names as the plan: FREE, LIVE, HELD and DRAINING, the stages A, C, N, D
and W, and the requesters matcher A, matcher B, allocation and sequencer.

Message model
-------------

``models/message.m`` holds two slots, two sides, a 2-bit generation, two host tags and one LUN.
Each side has one bit that says whether it is usable. Path loss, path return and an ALUA change to
or from standby all toggle that bit at any time, because the protocol only ever asks for
``usable(x)``. Every event is nondeterministic: a host command, an allocation, a send from the
issue queue, a completion or a discard by a controller, a visit of the sequencer with or without a
timeout, and the expiry of DRAIN.

The controllers hold every copy that was sent to them. Each copy can be completed at any later
time, completed twice, or never completed. The checker gives every host command a command
identifier of its own, which travels with its copies, so a status that carries another command's
data is seen at once, even when the tag matches.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Model
     - RTL
   * - Slots
     - 2, any free slot may be taken
     - LOG_DEPTH, round robin per half
   * - Generation
     - 2 bits, wraps after 4 uses
     - 6 bits, wraps after 64 uses
   * - MAX_RETRY
     - 1
     - 0 to 3 (register)
   * - Issue queue
     - 1 entry per side
     - 8 entries per side
   * - Host tags
     - 2
     - 65,536

The slot choice is free in the model, which covers round robin and the fallback to the other half.
So the model gives round robin no credit, and only the drain keeps an old copy from matching a
reused slot once the 2-bit generation has wrapped.

Two events carry the timing assumptions of the specification:

- DRAIN expires only when no copy of the slot is left in either controller. This is the rule that
  DRAIN is longer than any controller holds a command.
- A repeated completion arrives before its slot is allocated again. The allocation of a slot waits
  while a repeat of one of its completions is still pending.

The properties are:

.. list-table:: Message model properties
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A LIVE or HELD slot belongs to the command in flight under its tag, and every command in
       flight owns exactly one slot.
   * - Data
     - A status goes to a tag with a command in flight and carries that command's data. A CID is
       never sent to a controller that still holds a copy with the same CID.
   * - Order and accounting
     - A tag never gets a second status. A queued copy always names its slot's current generation
       and side, so no stale copy can leave the issue unit.
   * - Progress
     - From every reachable state, a state with no command in flight and every slot FREE can still
       be reached (rumur liveness). This stands in for "eventually exactly one status" under
       fairness, and it also rules out deadlock.
   * - Unexpected messages
     - An assertion fails for a DRAINING slot with no outstanding copy, a LIVE slot without a
       current copy, a copy window overflow and a held slot with a copy at the retry limit.

The built-in stuttering deadlock check of rumur is on as well. It cannot fire in this model,
because a side can always change its state, so the liveness property is the real deadlock check.

Pipeline model
--------------

``models/pipeline.m`` is one metadata bank of side A. Every cycle is one rule, and in that rule
the stages are evaluated from W back to A, followed by the end-of-cycle updates. The model has
the five stages of the plan, with W = A + 4. The RTL added stage E between D and W
(*Tickseed-MPF specification*, Metadata bank pipeline), which the model does not have. These
are the timing rules that the model keeps:

.. list-table:: Pipeline timing in the model
   :header-rows: 1

   * - Stage
     - Action
   * - A
     - Arbiter. Nobody is granted while the operation in W writes. Otherwise the order is matcher
       A, matcher B, allocation, sequencer. A request is refused while its row is in C, N, D or W.
       The sequencer is granted only in odd cycles. The busy bit is looked up and the macro is read.
   * - C
     - Read data. The matchers and allocation decide. A matcher hit writes its status.
   * - N
     - The sequencer reads the nexus table, which must fall on an odd cycle. Ingress owns the
       even cycles.
   * - D
     - The sequencer decides, and reserves an issue queue entry for a reissue.
   * - W
     - Macro write, busy change, sequencer status, queue push and cancel. The busy bit and the
       reserved list change at the end of the cycle.

Ingress looks up the nexus in an even cycle, reserves an entry of its side's issue queue (at least
one free), and then requests with the allocator's registered candidate. The block's ingress takes
the candidate first and reserves the queue entry later, from its allocation queue (*Tickseed-MPF
specification*, Ingress pipeline), which the model does not follow. The sequencer reserves only
when two entries are free. The status FIFO has three entries, and matcher A, matcher B and the
sequencer each prefetch one credit token. The issue unit sends one command per side at a time,
which stands for one credit of the controller.

The pipeline model keeps the rules of the message model at the bank, with the same outstanding
copy mask, but with a 1-bit generation, because wrap is covered by the message model. It adds
these checks:

- an operation never writes over a change that it did not read (a checker flag marks every
  operation in flight on a row when that row is written),
- the macro port serves at most one access per cycle, and the nexus port too,
- a reserved row is never busy, so the busy bit and the word of an allocation change together
  at W,
- the issue queues never hold more than their depth, counting reservations,
- the status credits never exceed the FIFO,
- a command gets exactly one status, and a row never leaves LIVE or HELD without it.

Cut-downs
~~~~~~~~~

The model with two rows did not finish in five minutes. It explored 20.2 million states in 600 s
with 1.15 million still queued and no error, on three threads, and we stopped it there. The model
that ``make model`` runs therefore has one row, and it also has these limits:

- at most one environment event (a completion, a send, a side change, a new host command or a
  status taken by the host) happens between two cycles,
- a controller never discards a copy, so a DRAINING row ends by its count, or by DRAIN after a
  cancelled copy,
- the data store and the nexus table contents are not modelled.

With one row, every two operations in flight are on the same row, so the interlock always stops
them before the arbiter's write rule or the queue count race matters. These two rules are checked
only by the two-row mutant runs below, which find their errors within seconds. Two banks are not
modelled, because banks share only the requesters, the status credits, the issue queues and the
nexus port, and the one-bank model has all of them.

Results
-------

The run that ``make model`` made, on four threads:

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - message
     - 1,098,752
     - 11,713,600
     - 68 s
     - no error
   * - pipeline, one row
     - 692,586
     - 3,310,663
     - 33 s
     - no error
   * - pipeline, two rows
     - 20.2 million, not finished
     - 48.5 million
     - 600 s, stopped
     - no error so far

``make -C models mutants`` builds each mutant from its ``MUTANT`` number and fails if one of them
passes. Every mutant was caught:

.. list-table:: Mutants
   :header-rows: 1

   * - Model
     - Mutant
     - Caught by
   * - message 1
     - no drain, a finished slot is FREE at once
     - CID already outstanding at the controller
   * - message 2
     - an error status does not count the current copy
     - CID already outstanding at the controller
   * - message 3
     - abandoned copies kept as a count, so any drop on a DRAINING slot counts one off
     - CID already outstanding at the controller
   * - message 4
     - a reissue does not cancel the queued copy
     - a queued copy names its slot's current generation and side
   * - message 5
     - DRAIN shorter than the longest controller hold
     - CID already outstanding at the controller
   * - pipeline 1
     - no slot interlock
     - write over a change the operation did not read
   * - pipeline 2
     - allocation sets the busy bit at C instead of W
     - a reserved slot is free
   * - pipeline 3
     - sequencer granted in even cycles too
     - nexus port used twice in one cycle
   * - pipeline 4 (two rows)
     - sequencer reserves with one free queue entry
     - issue queues never overfill
   * - pipeline 5
     - matchers enter the bank without a status credit
     - status credits never exceed the FIFO
   * - pipeline 6 (two rows)
     - arbiter grants while the operation in W writes
     - bank port used twice in one cycle
   * - pipeline 7
     - the reserved list releases a slot one cycle before its busy bit is set
     - a reserved slot is free

The CID check at the controller catches most message mutants first. The wrong-data hit that would
follow is the same fault one step later, and NVMe itself forbids two outstanding commands with
one CID on a queue.

Findings and decisions
----------------------

These are the points that the specification and the RTL must reflect.

1. **Abandoned copies are kept as a mask, not a count.** A duplicate completion on a DRAINING
   slot counts off a copy that is still in a controller (counterexample 1). The count of the plan
   passes the model without duplicates and fails with them. The metadata word therefore carries a
   4-bit mask, outstanding[3:0], in the bits of abandoned[13:11] and copy[14]. Bit k is a copy sent
   at generation gen-k that has not come back. An allocation that queues a copy sets bit 0, a
   reissue shifts the mask up by one and sets bit 0, a hit clears bit 0, and an error status
   leaves it set. A completion whose generation is gen-k, k = 1 to 3, clears bit k in every busy
   state and from either side, and a DRAINING slot is FREE when the mask is zero. A completion
   of the current generation from the slot's side clears bit 0 of a DRAINING slot without a
   status, in the model and in the block alike, because an error status leaves the current copy
   outstanding. In the block a hit also needs bit 0 set, which in the model always holds for a
   current-generation completion on a LIVE or HELD slot. The copies of one command lie at gen to
   gen-MAX_RETRY, so four bits cover MAX_RETRY = 3. A duplicate finds its bit already clear and
   is only counted as a drop.
2. **A duplicate completion must arrive before its slot is allocated again.** A slot with no
   abandoned copy is FREE at its hit. A duplicate that arrives after the slot's generation has
   wrapped therefore carries a valid CID, and nothing in the block can tell it apart. Round robin
   gives no bound under load, because a half with one free slot reuses it at every allocation.
   The specification states that a controller sends at most one completion per command and that
   a repeat must arrive before its slot's generation comes round again. The model tolerates a
   repeat only up to the next allocation of its slot, which is the stricter assumption.
3. **A held slot never has a copy at the retry limit.** A LIVE slot is held only below
   MAX_RETRY, and a new held command has no copy. The branch of the release rule that sends an
   error for a held copy at the limit is unreachable, and the model asserts that. The RTL can drop
   it or keep it as an assertion.
4. **The reserved list and the busy bit change at the same edge.** The first version of the
   pipeline model cleared the reserved bit in W and let the search see it in the same cycle, and
   the allocator offered a slot whose busy bit was just being set (counterexample 7). The
   candidate is computed from the busy bitmap and the reserved list as registered at the start of
   the cycle, and never names the slot taken in the same cycle.
5. **The sequencer needs three free queue entries.** Ingress and the sequencer reserve from the
   count registered at the start of the cycle, so both can take the last entry in one cycle
   (counterexample 6). The model checks and reserves in the sequencer's stage D and keeps one
   ingress command in flight, so a margin of two passes in it. The RTL checks in stage D and
   reserves in stage E, and ingress can reserve in both cycles, which makes q_space_seq three.
6. **The status FIFO must hold at least one entry per token holder.** With two entries and three
   prefetching requesters, both matchers can keep a token while no completion arrives, and the
   sequencer never gets one, so a HELD slot is never released or timed out (a liveness
   counterexample). The RTL has eight entries, and its three holders keep at most five tokens,
   because a matcher can hold two.
7. **An error status leaves the current copy outstanding and cancels its queued copy.** This is
   the second-review rule, and the model shows why (counterexample 3).

Counterexamples for the testbench
---------------------------------

Each scenario below is written so that ``+test=race`` can replay it. Model generations are
2 bits, so where the RTL needs the generation to wrap, the test reuses the slot until it has
the same generation again (64 allocations) while the old copy is kept in the controller model.

.. list-table:: Counterexample scenarios
   :header-rows: 1

   * - Case
     - Scenario
     - Expected outcome
   * - 1
     - Command X takes slot s on A. A holds the copy past TIMEOUT and X is reissued on B. B
       completes, and then sends the same completion again. The slot is reused until its
       generation matches the first copy, and A then completes the first copy.
     - One status for X. The repeat is a drop, the slot stays DRAINING until A's copy is back or
       DRAIN has passed, and A's late completion is a drop (DROPS_A). No status for the new
       command from A's copy.
   * - 2
     - Slot s is sent on A, and A keeps the copy. It times out and is reissued on B, and times
       out again at the retry limit before B's copy has left the queue, so it ends with an error
       status while A still holds the first copy. The slot is then reused until its generation
       matches A's copy, and A completes.
     - The slot stays DRAINING until DRAIN has passed, because the copy cancelled on B keeps
       its bit, so it is not reused before. A's late completion is a drop.
   * - 3
     - Slot s is sent on A, times out and is reissued on B, and B's copy is sent. A completes
       its old copy (a drop). The slot times out again at the retry limit and gets an error
       status while B still holds its copy.
     - The error status is the only status. B's completion is a drop (DROPS_B) that brings B's
       copy back, and the slot is FREE then, because A's copy is already back.
   * - 4
     - Command X waits in A's issue queue without credits and times out. B is usable.
     - The queued copy on A is cancelled. When A's credits return, no copy of X leaves on A.
   * - 5
     - The sequencer's request for slot s is granted in an odd cycle t, with s past TIMEOUT and
       B usable. Matcher A presents a completion that hits s so that its request comes in cycle
       t+1, and the test repeats with the completion placed in each cycle from t-3 to t+6.
     - The matcher waits at the arbiter until cycle t+6, the cycle after the sequencer's W. Exactly one of the two outcomes takes
       place: a status with the slot FREE, or a reissue on B followed by the drop of A's
       completion. Never two statuses.
   * - 6
     - Queue B has exactly one free entry. A new command for a B LUN reserves it in the same
       cycle in which the sequencer decides a reissue of another slot onto B.
     - Ingress gets the entry. The sequencer leaves its slot unchanged and retries on a later
       scan. Queue B never holds more than 8 entries.
   * - 7
     - One half has a single free slot. A command takes it, and a second command for the same
       half arrives within four cycles.
     - The second command waits, or takes the other half's candidate. No slot is offered
       again before its W stage.
   * - 8
     - A failover during sustained traffic, so that the sequencer works while ingress looks up
       the nexus table every other cycle.
     - Two cycles per command are kept, and no nexus lookup is lost.
   * - 9
     - hs_ready is low while both sides complete at one per cycle.
     - The matchers stop entering the banks when they run out of credits. Every command gets
       exactly one status.
   * - 10
     - Two rows of one bank. A completion for row r requests the bank in the cycle in which a
       reissue of row q writes in W.
     - The completion waits one cycle. The bank never has two accesses in one cycle.

Running the models
------------------

``make model`` (or ``make -C models model`` from the top level) needs the rumur package and
installs nothing. It generates the C verifiers, compiles them with ``-O2 -mcx16``, and runs each
one for at most five minutes on four threads. The target fails if rumur is missing, if a model
reports an error, if the run ends without "No error found", or if it times out. ``make -C models
mutants`` runs the mutant table above and fails if one mutant is not caught. Both write only to
``build/models``.
