Burst-buffer protocol check
===========================

The 16 burst buffers pass between the carrier lanes and the two decoder
ports. A lane claims a free buffer (free to filling), writes its words and
then completes it (filling to ready) or aborts it (filling to free). The
launch scheduler gives the oldest ready buffer to a free port (ready to
reading), and the port frees the buffer one edge after it has issued the
last word read (reading to free). A lane's claim, completion and abort
reach the burst table on three buses of the lane (``claim_req``,
``end_req`` and ``abort_req``), each held until its path in the burst
table takes the event into a register of its own, one event a cycle.

A lane keeps several burst records and claims their buffers in record
order, with one claim in flight. It raises the next claim once the previous
one is answered, and never while an abort of its own waits. An aborted
burst leaves its record at once, and its words still in the lane FIFO are
dropped. If its claim was answered with ``claim_ok``, the lane raises its
abort on ``abort_req`` at the edge after the ``ing_sob`` that ends it. A
burst that is aborted after the claim path has taken its claim leaves the
claim orphaned, and when that claim is answered with ``claim_ok`` the lane
raises the abort of the buffer with the answer. Completions wait on the end
bus and in a second slot behind it, and the lane does not offer a last
entry to the write crossbar while the second slot is full. An abort never
waits for an end slot. The write crossbar serves last entries first, in
round robin, and a word that has lost its bank once joins them.

This protocol is checked by two Murphi models, which rumur turns into a
verifier in C. They describe the lane of *rcs2_combiner specification*,
sections "Event paths" and "Burst records".

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - Level
     - Lanes, buffers, ports, words a burst, records a lane
   * - Message model
     - ``formal/buffer_protocol.m``
     - messages between lanes, burst table, scheduler and ports, in any
       order
     - 3, 3, 2, 2, 2
   * - Pipeline model
     - ``formal/pick_pipeline.m``
     - cycle by cycle, every register of the protocol
     - 2, 3, 2, 2, 2

Both models let the plan name any buffer for any burst, so a plan that
breaks the buffer reuse rule of the specification (*rcs2_combiner
specification*, section "Buffer reuse rule") is included, and its overruns
are checked rather than assumed away.

Model size
----------

The sizes are the smallest at which the requests of the protocol meet.

* Two ports are the fewest at which the scheduler chooses between ports, a
  burst is launched while the other port reads, and a release meets a
  launch.
* Three buffers are needed so that a lane can claim, fill and collide on a
  buffer while both ports read. Three buffers can also be ready at once, so
  the age matrix orders more than a pair.
* Three lanes let two lanes claim one buffer while a third burst fills,
  completes or aborts, so an overrun and an abort meet a burst that they
  must not change.
* Two words a burst give every burst a word before its last one, so a read
  before the last word has landed and an abort after a written word can
  occur.
* Two records a lane are the fewest at which a lane claims its next burst
  while the previous one is written, and at which both end slots fill in
  the message model.

A burst id is a lane and one bit. The bit is chosen when a claim is granted
so that it differs from the id that a port may still hold for that buffer,
rather than counted, which keeps the state count down.

The pipeline model runs with two lanes, because with three an earlier form
of it, before the event paths, ran past the five-minute limit (53.5 million
states after 290 s, unfinished). Two lanes still wait with claims of one
buffer together and with completions together (both are cover properties
of the model). What the cut leaves out is a third burst filling,
completing or aborting in the cycle of a claim collision, which only the
message model checks. The pipeline model's buffers and ports are
scalarsets, so states that differ only in their naming are counted once.
With the buffers as a plain range, an earlier form of the model had reached
15.6 million states after 296 s, unfinished.

With two lanes, the completion path takes a completion raised at edge r by
edge r + 2, and the lane's next last entry is granted at edge r + 4 at the
earliest. The second end slot therefore never fills in the
pipeline model (its cover "both end slots full" was not reached in a run of
the present model), and the slot rule is checked by the message model only.
A pipeline model in which the completion path could also lose any cycle to
lanes that are not modelled ran past the time limit (2.04 million states
after 269 s, unfinished).

Message model
-------------

Each lane holds two burst records, oldest first, a claim message, an end
bus with the second end slot behind it, and an abort bus. A burst starts
when the lane has a free record, no claim of its own in flight and no
abort of its own waiting. It takes the next record and raises its claim at
once, because a record that waits for its plan entry or for the claim path
does nothing that the burst table sees. The start also closes the open
burst before it, whose ``ing_eob`` is taken to come with the start or with
the grant of that burst's last word.

The burst table's claim, completion and abort registers take waiting events
one at a time and in any order, and act on them in a later step, also in
any order. A claim is judged in a step after it was taken, by the buffer
state of that step. A granted claim marks its record claimed, and a failed
one removes it. Only the oldest record writes words. Its last word is
written and its completion raised in one step, which is allowed only while
the second slot is empty. The completion goes to the end bus, or to the
second slot while the bus waits, and the second slot moves up when the
completion register takes the bus. A completion raised while both slots
are full is lost, as in the lane.

An abort removes its record at once. It withdraws a claim that the claim
register has not taken and orphans one that it has. An aborted burst whose
claim was granted puts the abort of its buffer on the abort bus, and its
unwritten words leave with the record. An orphaned claim answered with its
buffer puts the abort of that buffer on the abort bus when it is judged.
The abort register takes the bus and frees the buffer in a later step.
Because the abort register may act at any later step here, a claim also
waits while the abort register holds the lane's own abort. In the lane and
the pipeline model the register acts two edges before the lane's next claim
can be judged.

Ports send their releases as messages too. The scheduler launches the
oldest ready burst to any free port, or, when no burst is ready, the burst
in the completion register, and a port reads one word in each step. A
message or a step that the receiving state does not expect (a completion
for a buffer that the lane does not fill, a release for a buffer that the
port does not read, a write into a buffer that the lane does not own, a
second claim of a lane in flight) is an assertion failure.

The claim answer and the launch take effect when the table handles them,
and a word read samples the buffer when it is issued. The time between
issue and sampling is the pipeline model's subject.

Pipeline model
--------------

The model moves one clock edge at a time. The inputs of a cycle are chosen
by one rule for each lane (a burst start naming any buffer, a word, the
last word with ``ing_eob``, an abort, or nothing), and the last lane's rule
also takes the edge. The inputs also include a stall of the lane's offer,
the port that takes a pick and a port read that loses its bank. An abort
is the ``ing_sob`` that ends the open burst, and the next burst starts in
a later cycle. The registers follow the sections "Event
paths" and "Pipeline and latency" of the specification.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers in the model
   * - lane, records
     - Two burst records, oldest first, each with its claimed flag, buffer,
       burst id, words arrived and granted, and how the burst ends.
   * - lane, claim
     - ``claim_req`` with ``claim_buffer``, held until the claim path takes
       it. ``claim_wait`` and ``claim_orphan``. The answer ``claim_ok`` or
       ``claim_fail``, with the buffer and burst id.
   * - lane, completion
     - ``end_req`` with its buffer and burst id, held until the completion
       path takes it. The second end slot.
   * - lane, abort
     - ``abort_req`` with ``abort_buffer`` and the burst id, held until the
       abort path takes it (``abort_accept``).
   * - lane, write
     - ``granted``, the ``wr_grant`` of the last cycle, in which the
       granted head pops.
   * - claim path
     - Claim register, oldest first by the cycle in which each lane raised
       its claim, lane 0 first within a cycle. The claim is judged at the
       next edge by the buffer state of that cycle (``claim_ok`` and state
       filling, or ``claim_fail``).
   * - completion and abort paths
     - Completion register and abort register, each oldest first by the
       cycle in which each lane raised its request, lane 0 first within a
       cycle. Each takes one request a cycle.
   * - burst table
     - Buffer states, descriptors (lane and burst id), age matrix.
   * - write crossbar
     - Bank write register of each lane.
   * - launch scheduler
     - ``pick_valid``, ``pick_buffer`` and ``pick_port``, for the oldest
       ready buffer, or the buffer in the completion register when no
       buffer is ready.
   * - decoder port
     - Read state (buffer, burst id, next word), ``release_valid``.

The tables are the buffer states, the descriptors, the age matrix, the
burst records, the bank write registers, the path registers, the pick
register and the port read state.

Only the youngest record takes input. Only the oldest record offers its
entries to the write crossbar, from the cycle after its ``claim_ok``, and
not in the cycle after a grant, while ``granted`` is set. A last entry is
not offered while the second end slot is full. At an edge, the completion
of a granted last entry goes to the end bus when the bus is free or is
taken at that edge, and otherwise to the second slot. When the completion
path takes the bus, the second slot moves up. A completion raised while
both slots are full is lost, as in the lane.

An ``ing_sob`` inside an open burst removes its record at the edge that
takes it, and the burst's words in the FIFO leave with it. If the burst's
claim was answered, its abort is loaded onto ``abort_req`` at the same
edge. A ``claim_ok`` that answers an orphaned claim, or that meets the
abort of its own burst, loads the abort at the edge after the answer. The
abort stays on the bus until the abort path takes it. A word of the
aborted burst that was granted in the cycle of the ``ing_sob`` is in the
bank write register and lands at the next edge.

The plan lookup and ``summary_valid`` are left out. A burst starts in a
cycle in which the lane may raise its claim, which is the earliest that the
lane allows. A record must be free (a failed claim frees its record at the
same edge), no claim of the lane may wait in ``claim_req`` or on the claim
path, no orphaned ``claim_ok`` may be in hand, and no abort of the lane's
own may wait on ``abort_req``. An abort withdraws the claim while
``claim_req`` still waits, and orphans it once the claim path has taken
it.

Bank numbers are left out. A lane's offer can be stalled whenever the other
lane offers in the same cycle and is not stalled itself, so either of two
offering lanes may lose. This includes every order in which the write
crossbar can serve two lanes, and stalls that the RTL cannot have when the
two entries name different banks. A port read is stalled only when both
ports read. The port that takes a pick is free to choose among the free
ports, which covers every preference order of the scheduler.
``dec_ready``, the prefetch FIFO and the gearbox are left out, because they
change when a port empties but not when it is free.

With a read and a write latched at one edge, the model checks the read
against the buffer before the write. A new burst's write that is latched at
the edge of a read of the same word is an error.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Checked by
   * - Ownership
     - Invariant "one owner a buffer". The owners are a claimed record, a
       claim answered with ``claim_ok``, a completion on the end bus or in
       the second slot, an abort on the abort bus, the completion or abort
       register, a reading port, a release in flight and a pending pick,
       as far as each model has them. Invariant "filling and reading
       buffers owned" (a filling or reading buffer has exactly one owner).
       Invariants "lane owns a filling buffer" and "port owns a reading
       buffer".
   * - End slots
     - A completion that is lost leaves its buffer filling with no owner,
       so it fails "filling and reading buffers owned".
   * - Abort bus
     - An abort that leaves the bus before the abort register takes it
       leaves its buffer filling with no owner, and fails the same
       invariant. Assertion "abort over a waiting one" (a second abort of a
       lane raised while its first still waits) in both models.
   * - Data
     - A burst id in every descriptor and stored word. Assertions at each
       read that the word and the last word of the burst carry the port's
       id, and invariant "stored burst intact" for ready and reading
       buffers. In the pipeline model, no write latched with a read of the
       same word.
   * - Launch order
     - A second record of the completion order (same-edge completions by
       carrier) beside the age matrix. Assertion at each pick that the
       picked burst is the first ready burst of that record, and invariant
       "order holds the ready bursts".
   * - Claim order
     - Assertions "two claims of one lane in flight" and "claim without its
       record" when a claim is judged (message model), and "two unclaimed
       records" (pipeline model). In the pipeline model, invariant "claims
       in record order" (no claimed record behind an unclaimed one).
   * - No deadlock
     - Liveness "all idle reachable" (from every reachable state a state
       with every lane idle, every buffer free and both ports idle can be
       reached), and rumur's own deadlock check.
   * - Overruns and aborts
     - The ownership and data invariants over the other bursts. Assertion
       "claim meets the lane's own abort" (a failed claim never meets the
       lane's own abort of that buffer) in both models, and in the
       pipeline model the invariant "no claim over the lane's own abort".
       In the pipeline model, invariant "bank write owned by its burst" (a
       word in the bank write register lands in a buffer that its burst
       still fills, also after that burst's abort).
   * - Reuse after release
     - Pipeline model, no write latched before or with the last read of the
       previous burst of that buffer (the read check and the ownership
       invariant).

Each model also has cover properties, and a cover that is never reached
fails the run. The message model's covers are:

* "claim judged while the completion register holds its buffer"
* "claim judged while the abort register holds its buffer"
* "claim while the lane's completion waits"
* "two claims of one buffer in flight"
* "both ports read while a lane fills"
* "three bursts ready"
* "second record claimed while the first is written"
* "both end slots full"
* "orphaned claim judged with its buffer free"
* "abort waits behind both end slots"
* "claimed burst aborted after a written word"
* "abort waits while the oldest record is written"

The pipeline model's covers are:

* "two completions wait together"
* "two aborts wait together"
* "completion and abort of one lane wait together"
* "two claims of one buffer wait together"
* "claim judged with its buffer in the completion register"
* "claim judged with its buffer in the abort register"
* "claim while the lane's completion waits"
* "completion and abort taken in one cycle"
* "claim meets the release of its buffer"
* "pick from the completion register"
* "pick while the other port reads"
* "abort with a word written"
* "orphaned claim answered with its buffer"
* "second record claimed while the first is written"
* "claim of the second record while the first is written"
* "claimed burst aborted with its word in the bank write register"
* "last entry offered while the lane's abort waits"

Decisions for the specification
-------------------------------

The models needed the following rules. The pipeline model holds them, and
the first two were found as counterexamples.

#. In the cycle in which ``pick_valid`` is high, the scheduler leaves out
   ``pick_buffer`` and ``pick_port``. The burst table enters reading and the
   port clears ``port_free`` only at the next edge, so without this rule the
   same burst is picked twice.
#. A lane's claim of a new burst is not judged before the lane's own abort
   of an earlier burst has freed that burst's buffer, because a claim that
   meets the abort sees the buffer filling and is an overrun. In the first
   form of the model the abort reached the table as ``done_valid`` and
   freed the buffer at the next edge. There the lane raised its claim no
   earlier than the cycle after its own ``done_valid``, and took "the last
   entry has left the lane FIFO" from its registered FIFO state, not from
   ``wr_grant``.
#. ``release_valid`` is loaded at the edge after the last read has been
   granted (``rd_grant``), not after the request was loaded into ``rd_req``.
   A request can lose the bank for several cycles, and a release on the
   request lets the next burst write the buffer before the read.
#. ``port_free`` and the other port flags are loaded at the same edge as the
   port state that they describe.
#. A claim sees the buffer state of its own cycle. A claim in the cycle of a
   ``release_valid`` or of an abort for that buffer is an overrun.
#. A burst that becomes ready at the edge at which another burst leaves
   ready is younger than every burst still ready. The age row of a buffer is
   cleared when it enters reading.
#. A lane may offer its first word to the write crossbar in the cycle in
   which ``claim_ok`` is high, or later. The lane and the pipeline model
   offer it in the cycle after ``claim_ok``. An earlier form of the model,
   with one record a lane, offered it in the cycle of ``claim_ok`` and gave
   no error.

With the event paths and the burst records, decision 2 takes this form. A
lane raises its claims in record order, the next from the cycle in which
the previous one is answered, whether or not the previous burst's words
have been written. It raises none while an abort of its own waits, which
is the abort on ``abort_req`` or an abort decided in the same cycle. An
abort taken into the abort register at edge a frees its buffer at edge
a + 1, and the lane's next claim enters the claim register at edge a + 2
at the earliest. A
completion that waits does not hold the next claim back. Decision 5 holds
for the abort register: a claim judged while the abort register holds its
buffer is an overrun.

The second end slot needs a rule of its own, because a completion raised
while both slots are full is lost. The lane does not offer a last entry
while the second slot is full. The abort bus needs no such rule, because a
lane has at most one abort waiting. While it waits no claim is raised, so
the open burst is never claimed and the next ``ing_sob`` raises no abort.
Both models assert this.

With these rules the last read of a burst is latched at edge k + 1, and the
first write of the next burst in that buffer is latched at edge k + 6 at the
earliest, so the reuse rule has four edges of margin.

Results
-------

The models are run by ``make model`` (the target runs ``make -C formal
model``). It generates each verifier with ``rumur --threads 2`` (``THREADS``,
2 by default), compiles it with ``cc -O2 -mcx16 -lpthread``, runs it under a
300 s limit (``TIME_LIMIT``), and fails on a failed property, an unreached
cover, a time-out or a missing tool. The figures below are from ``make -C
formal model`` (two threads) on the models of commit 7a55a8c. The machine
carried a load average of about 7.5 from other work during the run. Make
took 3 min 51 s in all.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 362,721
     - 2,865,896
     - 59 s
     - No error found
   * - Pipeline model
     - 668,753
     - 2,352,819
     - 139 s
     - No error found

Every cover of both models was reached. The pipeline model spent about
56 s exploring the states and the rest on the liveness property. Its state
count includes the states between the input choices of one cycle.

Counterexamples
---------------

Two counterexamples were found, in the first form of the pipeline model
before the event paths, with the state counts given below. The first comes
from the specification as written, and the second from a lane that takes
its FIFO as empty at the grant of its last entry. Each becomes a testbench
case in the run named (*rcs2_combiner verification plan*, section
"Testbench runs").

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Fix
     - Testbench case
   * - One burst completes with both ports free. It is picked at edge 5, is
       still ready with its port still free in cycle 5, and is picked again
       at edge 6 (invariant "one owner a buffer", 12,362 states).
     - decision 1
     - ``review``: a single burst with both ports empty and ``dec_ready``
       high is delivered once on one port, and the launch count is 1
   * - A lane aborts a burst whose abort marker waits for its bank, and its
       next burst names the same buffer. The claim meets the abort and is
       an overrun (assertion "claim meets the lane's own abort", 8,634
       states).
     - decision 2
     - ``errors``: an abort marker that waits for its bank behind another
       lane's entry, then a burst naming the same buffer at once, with no
       overrun counted and the new burst delivered

On the present models, the planted fault ``claim_over_abort`` (see
*Planted faults*) gives the second counterexample's assertion again.

Decision 3 gives a third case for the ``stalls`` run. Both ports read
from the same banks, so the last read of a burst loses arbitration for
several cycles, while the next burst of that buffer is claimed as early as
possible. The first burst's couples must be intact.

Planted faults
--------------

``make -C formal model_faults`` makes each fault below as one changed line
(a ``sed`` edit) in a copy of a model under ``build/murphi/faults``, runs
it with the options of ``make model``, and fails unless the verifier stops
with the property named, within the time limit. The figures are from that
target on the models of commit 7a55a8c (two threads, 2 min 19 s in all,
nearly all of it in rumur and the C compiler). Every verifier stopped
within 2 s.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Change
     - Failure reported
     - States
     - Rules fired
   * - ``claim_over_abort``
     - Message
     - a burst starts while the lane's own abort waits
     - assertion "claim meets the lane's own abort"
     - 499
     - 1,613
   * - ``last_over_full_slots``
     - Message
     - a last entry is raised while both end slots are full
     - invariant "filling and reading buffers owned"
     - 29,564
     - 156,366
   * - ``slot_not_moved``
     - Message
     - when the completion register takes the bus, the second slot does
       not move to it
     - invariant "filling and reading buffers owned"
     - 4,527
     - 18,567
   * - ``abort_keeps_words``
     - Message
     - a claimed burst that is aborted keeps its record and goes on
       writing
     - invariant "one owner a buffer"
     - 29
     - 98
   * - ``pipeline_claim_over_abort``
     - Pipeline
     - a burst starts while the lane's own abort waits
     - invariant "no claim over the lane's own abort"
     - 1,295
     - 1,850
   * - ``pipeline_abort_dropped``
     - Pipeline
     - ``abort_req`` falls at the edge after it is raised, whether or not
       the abort path took it
     - invariant "filling and reading buffers owned"
     - 8,383
     - 14,989
   * - ``pipeline_abort_keeps_words``
     - Pipeline
     - a claimed burst that is aborted keeps its record and goes on
       writing
     - invariant "one owner a buffer"
     - 600
     - 864
   * - ``pipeline_write_register_held``
     - Pipeline
     - the bank write register holds its word when no new word is granted
     - invariant "bank write owned by its burst"
     - 3,119
     - 5,307

``pipeline_abort_dropped`` fails when both lanes raise an abort in one
cycle and the abort path takes lane 0 first, so that lane 1 drops its
abort and leaves its buffer filling. The pipeline form of
``slot_not_moved`` was removed with the end slots' abort, because the
second slot never fills in the pipeline model (see *Model size*).

The faults below were run by hand on an earlier form of the models, with
one record a lane and one end register, with the same ``rumur`` and ``cc``
options and two threads. The figures are of that form. None of these
faults was run again on the present models, and the rule that each breaks
is still part of them.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Failure reported
     - States
   * - Pipeline
     - the completion register acts only for lane 0
     - assertion "pick of a buffer that is not ready"
     - 65,705
   * - Pipeline
     - no pick mask (the specification before decision 1)
     - invariant "one owner a buffer"
     - 22,361
   * - Pipeline
     - an abort does not withdraw a waiting claim
     - none (No error found, 137 s)
     - 5,222,316
   * - Message
     - launch from the completion register while other bursts are ready
     - assertion "launch is not the oldest ready burst"
     - 15,457
   * - Message
     - a claim finds any buffer that is not reading free
     - invariant "one owner a buffer"
     - 145
   * - Message
     - completion sent after the first word
     - invariant "stored burst intact"
     - 264
   * - Message
     - port sends no release
     - liveness "all idle reachable"
     - 968,517

In that form, two lanes did not need the withdrawal of a waiting claim for
safety. The testbench reaches the withdrawal with the vector set
``claim_abort`` (*rcs2_combiner verification plan*, section "Testbench
runs"). In none of the runs in this section did the read assertions ("read
returns another burst", "read before the last word landed") or the
write-read collision assertion fire, since other properties fired first, so
those assertions have not been seen to fail on their own.

Not covered
-----------

The models do not cover the plan lookup and its arbiter,
``summary_valid``, disabled entries, stray symbols, truncated, short and
long bursts, the bank number of each word, ``dec_ready`` and the decoder
port datapath, resets, or APB. A burst in the models has exactly two words,
and a lane at most two records, so the lane's third and further records
are not modelled.

A record that waits for its claim behind another record is not modelled
either, because a burst starts only when its claim can be raised. A younger
burst claimed first therefore cannot occur, and the invariant "claims in
record order" checks only that answers and removals keep the order. A
message model that kept such records was stopped at the five-minute limit
past 7 million states.

In the pipeline model the second end slot never fills and no last entry
waits behind the end bus, so the slot rule, its timing against a grant and
an abort that waits beside two full end slots are checked by the message
model alone. In the message model a last word is written and its
completion raised in one step, so the models do not check a last entry
that is offered in the cycle in which the second slot fills.

Bank conflicts are modelled as stalls allowed whenever the other lane
offers, which allows more stalls than the RTL can have. The crossbar's
order among more than two lanes, and the waits that it bounds, are not
checked by the models. The third lane of the pipeline model is cut as given
under *Model size*. With two lanes, oldest first and round robin differ only
for claims or aborts raised in one cycle, so the order of the event paths
among more lanes is covered by the testbench alone. At the pipeline model's
size no two bursts are ready at once, because the completion register takes
one completion a cycle and the pick takes it at once, so the launch order
is checked by the message model only.
