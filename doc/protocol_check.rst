Burst-buffer protocol check
===========================

The 16 burst buffers pass between the carrier lanes and the two decoder
ports. A lane claims a free buffer (free to filling), writes its words and
then completes it (filling to ready) or aborts it (filling to free). The
launch scheduler gives the oldest ready buffer to a free port (ready to
reading), and the port frees the buffer one edge after it has issued the
last word read (reading to free). A lane's claim, completion and abort
reach the burst table on registered event paths: a claim path and an end
path, whose completion register and abort register each take one request a
cycle.

A lane keeps several burst records and claims their buffers in record
order, with one claim in flight. It raises the next claim once the previous
one is answered, and never while an abort of its own waits. A burst that is
aborted after the claim path has taken its claim leaves the claim orphaned,
and when that claim is answered with ``claim_ok`` the lane raises the abort
of the buffer itself (a direct abort), which waits in ``abort_pending``.
The lane's end events wait on its end bus and in a second slot behind it,
and the lane does not offer a last entry to the write crossbar, nor raise
the abort in ``abort_pending``, while the second slot is full. The write
crossbar serves last entries (abort markers among them) first, in round
robin, and a word that has lost its bank once joins them.

This protocol is checked by two Murphi models, which rumur turns into a
verifier in C.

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
     - one rule a clock edge, every register of the protocol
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
  while the previous one is written, and at which both end slots fill.

A burst id is a lane and one bit. The bit is chosen when a claim is granted
so that it differs from the id that a port may still hold for that buffer,
rather than counted, which keeps the state count down.

The pipeline model runs with two lanes, because with three an earlier form
of it, before the event paths, ran past the five-minute limit (53.5 million
states after 290 s, unfinished). Two lanes still wait with claims of one
buffer together and with completions together (both are cover properties
of the model). What the cut leaves out is a third burst filling,
completing or aborting in the cycle of a claim collision, which only the
message model checks. The pipeline model's buffers are a scalarset, so
states that differ only in the naming of buffers are counted once. With the
buffers as a plain range, the present model had reached 15.6 million states
after 296 s, unfinished.

Message model
-------------

Each lane holds two burst records, oldest first, a claim message, and an
end bus with the second end slot behind it. A burst starts when the lane
has a free record, no claim of its own in flight and no abort of its own
waiting. It takes the next record and raises its claim at once, because a
record that waits for its plan entry or for the claim path does nothing
that the burst table sees. The start also closes the open burst before it,
whose ``ing_eob`` is taken to come with the start or with the grant of
that burst's last word.

The burst table's claim, completion and abort registers take waiting events
one at a time and in any order, and act on them in a later step, also in
any order. A claim is judged in a step after it was taken, by the buffer
state of that step. A granted claim marks its record claimed, and a failed
one removes it. Only the oldest record writes words. Its last entry (the
last word, or the abort marker of an aborted burst) is raised as an end
event only while the second slot and ``abort_pending`` are empty. The event
goes to the end bus, or to the second slot while the bus waits, and the
second slot moves up when a path register takes the bus. An event raised
while both slots are full is lost, as in the lane.

An abort withdraws a claim that the claim register has not taken and
orphans one that it has. In both cases the record leaves at once. An
orphaned claim answered with its buffer puts the abort of that buffer into
``abort_pending``, which is raised when the second slot is free. An aborted
burst whose claim was granted keeps its record until its abort marker is
raised.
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

Every rule firing is one clock edge. The inputs of a cycle are chosen lane
by lane before the edge (a burst start naming any buffer, a word, the last
word with ``ing_eob``, an abort, or nothing), together with a stall of the
lane's offer, the port that takes a pick and a port read that loses its
bank. An abort is the ``ing_sob`` that ends the open burst, and the next
burst starts in a later cycle. The registers follow the sections "Event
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
   * - lane, end
     - ``end_req`` with its abort flag, buffer and burst id, held until the
       end path takes it. The second end slot. ``abort_pending``.
   * - lane, write
     - ``granted``, the ``wr_grant`` of the last cycle, in which the
       granted head pops.
   * - claim path
     - Claim register, oldest first by the cycle in which each lane raised
       its claim, lane 0 first within a cycle. The claim is judged at the
       next edge by the buffer state of that cycle (``claim_ok`` and state
       filling, or ``claim_fail``).
   * - end path
     - Completion register, oldest first by the cycle in which each lane
       raised its request, lane 0 first within a cycle. Abort register, in
       the same order. Each takes one request a cycle.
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
not offered while the second end slot or ``abort_pending`` is full. At an
edge, the end event of a granted last entry, or else the abort that leaves
``abort_pending``, goes to the end bus when the bus is free or is taken at
that edge, and otherwise to the second slot. When the end path takes the
bus, the second slot moves up. The abort in ``abort_pending`` is raised only
while the second slot is empty. An event raised while both slots are full
is lost, as in the lane.

The plan lookup and ``summary_valid`` are left out. A burst starts in a
cycle in which the lane may raise its claim, which is the earliest that the
lane allows. A record must be free (a failed claim frees its record at the
same edge), no claim of the lane may wait in ``claim_req`` or on the claim
path, no orphaned ``claim_ok`` may be in hand, and no abort of the lane's
own may wait in a claimed record, in ``abort_pending`` or in either end
slot. An abort withdraws the claim while ``claim_req`` still waits, and
orphans it once the claim path has taken it.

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
       claim answered with ``claim_ok``, an end event on the bus, in the
       second slot or in ``abort_pending``, the completion or abort
       register, a reading port, a release in flight and a pending pick,
       as far as each model has them. Invariant "filling and reading
       buffers owned" (a filling or reading buffer has exactly one owner).
       Invariants "lane owns a filling buffer" and "port owns a reading
       buffer".
   * - End slots
     - An end event that is lost leaves its buffer filling with no owner,
       so it fails "filling and reading buffers owned". In the pipeline
       model, assertions "direct abort over a waiting one" and "last entry
       granted while a direct abort waits".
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
* "orphaned claim answered with its buffer"
* "direct abort waits behind a full second slot"

The pipeline model's covers are:

* "two completions wait together"
* "completion and abort wait together"
* "two claims of one buffer wait together"
* "claim judged with its buffer in the completion register"
* "claim judged with its buffer in the abort register"
* "claim while the lane's completion waits"
* "completion and abort taken in one cycle"
* "claim meets the release of its buffer"
* "pick from the completion register"
* "pick while the other port reads"
* "abort with a word written"
* "second record claimed while the first is written"
* "claim of the second record while the first is written"
* "last entry offered while the end bus waits"
* "both end slots full"
* "direct abort raised behind a waiting end bus"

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
is an aborted burst that holds a buffer, the abort in ``abort_pending``, or
an abort on the end bus or in the second slot. An abort taken into the
abort register at edge a frees its buffer at edge a + 1, and the lane's
next claim enters the claim register at edge a + 2 at the earliest. A
completion that waits does not hold the next claim back. Decision 5 holds
for the abort register: a claim judged while the abort register holds its
buffer is an overrun.

The second end slot needs a rule of its own, because an end event raised
while both slots are full is lost. The lane does not offer a last entry
while the second slot is full or ``abort_pending`` is set, and does not
raise the abort in ``abort_pending`` while the second slot is full. The
planted faults below that break either half lose an end event in the
message model.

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
formal model THREADS=2`` on the models of commit 65a3333. The machine
carried a load average of 8 to 14 from other work during the run, so the
times are longer than on an idle machine. Make took 4 min 22 s in all.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 412,013
     - 3,186,923
     - 44 s
     - No error found
   * - Pipeline model
     - 4,155,134
     - 7,344,473
     - 204 s
     - No error found

Every cover of both models was reached. The pipeline model spent about
105 s exploring the states and 95 s on the liveness property. Its state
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
target on the models of commit 65a3333 (two threads, 56 s in all).

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - Change
     - Failure reported
     - States
   * - ``claim_over_abort``
     - Message
     - a burst starts while the lane's own abort waits
     - assertion "claim meets the lane's own abort"
     - 317
   * - ``last_over_full_slots``
     - Message
     - a last entry is raised while both end slots are full
     - invariant "filling and reading buffers owned"
     - 33,436
   * - ``pipeline_claim_over_abort``
     - Pipeline
     - a burst starts while the lane's own abort waits
     - invariant "no claim over the lane's own abort"
     - 1,729
   * - ``direct_abort_over_full_slot``
     - Message
     - the abort in ``abort_pending`` is raised while the second slot is
       full
     - invariant "filling and reading buffers owned"
     - 30,692
   * - ``pipeline_slot_not_moved``
     - Pipeline
     - when the end path takes the bus, the second slot does not move to
       it
     - invariant "filling and reading buffers owned"
     - 924,364

The same fault in the pipeline model (a last entry offered while both end
slots are full) gives no error (4,155,134 states, 202 s), because with two
lanes and two records that case needs a third record. It is not part of
the target.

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

In the pipeline model a last entry over two full end slots needs a third
record, so that rule is checked by the message model alone (see *Planted
faults*). The abort in ``abort_pending`` behind a full second slot is never
reached in the pipeline model, whose cover for it is "direct abort raised
behind a waiting end bus". The message model reaches it.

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
