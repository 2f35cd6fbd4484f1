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
cycle. This protocol is checked by two Murphi models, which rumur turns
into a verifier in C.

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - Level
     - Lanes, buffers, ports, words a burst
   * - Message model
     - ``formal/buffer_protocol.m``
     - messages between lanes, burst table, scheduler and ports, in any
       order
     - 3, 3, 2, 2
   * - Pipeline model
     - ``formal/pick_pipeline.m``
     - one rule a clock edge, every register of the protocol
     - 2, 3, 2, 2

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

The pipeline model runs with two lanes, because with three an earlier form
of it, before the event paths, ran past the five-minute limit (53.5 million
states after 290 s, unfinished). Two lanes still wait with claims of one
buffer together and with completions together (both are cover properties of
the model). What the cut leaves out is a third burst
filling, completing or aborting in the cycle of a claim collision, which only
the message model checks.

Message model
-------------

Each lane holds a claim request and an end request (a completion or an
abort), each on its own bus, and raises a new burst's claim only when no
claim of its own and no abort of its own waits. The burst table's claim,
completion and abort registers take waiting requests one at a time and in
any order, and act on them in a later step, also in any order. A claim is
judged in a step after it was taken, by the buffer state of that step. An
abort withdraws a claim that the claim register has not taken. Ports send
their releases the same way. The scheduler launches the oldest ready burst
to any free port, or, when no burst is ready, the burst in the completion
register, and a port reads one word in each step. A message or a step that
the receiving state does not expect (a completion for a buffer that the
lane does not fill, a release for a buffer that the port does not read, a
write into a buffer that the lane does not own) is an assertion failure.

The claim answer and the launch take effect when the table handles them,
and a word read samples the buffer when it is issued. The time between
issue and sampling is the pipeline model's subject.

Pipeline model
--------------

Every rule firing is one clock edge. The inputs of a cycle are chosen lane
by lane before the edge (a burst start naming any buffer, a word, the last
word with ``ing_eob``, or an abort), together with the stalls that the
specification states and the port that takes a pick. The registers follow
the sections "Event paths" and "Pipeline and latency" of the
specification.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers in the model
   * - lane
     - ``claim_req``, held until the claim path takes it, the claim wait and
       its answer; ``end_req`` with its abort flag and buffer, held until the
       end path takes it; words arrived and granted, and how the burst ends
   * - claim path
     - claim register, oldest first by the cycle in which each lane raised
       its claim, lane 0 first within a cycle; the claim is
       judged at the next edge by the buffer state of that cycle
       (``claim_ok`` and state filling, or ``claim_fail``)
   * - end path
     - completion register, oldest first by the cycle in which each lane
       raised its request, lane 0 first within a cycle; abort register, in
       the same order; each takes one request a cycle
   * - burst table
     - buffer states, descriptors (lane and burst id), age matrix
   * - write crossbar
     - bank write register of each lane
   * - launch scheduler
     - ``pick_valid``, ``pick_buffer``, ``pick_port``: the oldest ready
       buffer, or the buffer in the completion register when no buffer is
       ready
   * - decoder port
     - read state (buffer, burst id, next word), ``release_valid``

The tables are the buffer states, the descriptors, the age matrix, the
lanes' word counts, the bank write registers, the path registers, the pick
register and the port read state. A lane word is stalled only when another
lane offers a word in the same cycle, and a last entry only when a lower
carrier offers a last entry. A lane's last entry also waits while its end
request still holds the previous burst. A port read is stalled only when
both ports read. The port that takes a pick is free to choose among the
free ports, which covers every preference order of the scheduler.
``dec_ready``, the prefetch FIFO and the gearbox are left out, because they
change when a port empties but not when it is free. The plan lookup is left
out, and a lane may start a burst and raise its claim in any cycle in which
its own abort does not wait, which is the earliest that the RTL allows. An
abort withdraws the lane's claim while ``claim_req`` still waits.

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
     - invariants "one owner a buffer" (a filling lane, a completion in
       flight, a reading port or a pending pick), "lane owns a filling
       buffer" and "port owns a reading buffer"
   * - Data
     - a burst id (lane and one bit) in every descriptor and stored word;
       assertions at each read that the word and the last word of the burst
       carry the port's id, invariant "stored burst intact" for ready and
       reading buffers; in the pipeline model, no write latched with a read
       of the same word
   * - Order
     - a second record of the completion order (same-edge completions by
       carrier) beside the age matrix; assertion at each pick that the
       picked burst is the first ready burst of that record, invariant
       "order holds the ready bursts"
   * - No deadlock
     - liveness "all idle reachable" (from every reachable state a state
       with every lane idle, every buffer free and both ports idle can be
       reached), and rumur's own deadlock check
   * - Overruns and aborts
     - the ownership and data invariants over the other bursts, assertion
       "claim meets the lane's own abort" (a failed claim never meets the
       lane's own abort of that buffer) in both models, and in the pipeline
       model the invariant "no claim over the lane's own abort"
   * - Reuse after release
     - pipeline model, no write latched before or with the last read of the
       previous burst of that buffer (the read check and the ownership
       invariant)

Each model also has cover properties. The pipeline model's are two
completions waiting together, a completion and an abort waiting together,
two claims of one buffer waiting together, a claim judged while the
completion or the abort register holds its buffer, a claim while the lane's
completion waits, a completion and an abort taken in one cycle, a claim in
the cycle of the release of its buffer, a pick from the completion
register, a pick while the other port reads and an abort after a written
word. The message model's are a claim judged while the completion or the
abort register holds its buffer, a claim while the lane's completion waits,
two claims of one buffer in flight, both ports reading while a lane fills,
and three bursts ready. A cover that is never reached fails the run.

Decisions for the specification
-------------------------------

The models needed the following rules, which the specification does not
state. The pipeline model holds them, and the first two were found as
counterexamples.

#. In the cycle in which ``pick_valid`` is high, the scheduler leaves out
   ``pick_buffer`` and ``pick_port``. The burst table enters reading and the
   port clears ``port_free`` only at the next edge, so without this rule the
   same burst is picked twice.
#. A lane issues ``claim_req`` for a new burst no earlier than the cycle
   after its own ``done_valid``. It takes "the last entry has left the lane
   FIFO" from its registered FIFO state, not from ``wr_grant``. The buffer of
   an aborted burst is freed at the edge after ``done_valid``, so a claim in
   the cycle of ``done_valid`` sees it filling and is an overrun.
#. ``release_valid`` is loaded at the edge after the last read has been
   granted (``rd_grant``), not after the request was loaded into ``rd_req``.
   A request can lose the bank for several cycles, and a release on the
   request lets the next burst write the buffer before the read.
#. ``port_free`` and the other port flags are loaded at the same edge as the
   port state that they describe.
#. A claim sees the buffer state of its own cycle. A claim in the cycle of a
   ``release_valid`` or of an abort's ``done_valid`` for that buffer is an
   overrun.
#. A burst that becomes ready at the edge at which another burst leaves
   ready is younger than every burst still ready. The age row of a buffer is
   cleared when it enters reading.
#. A lane may offer its first word to the write crossbar in the cycle in
   which ``claim_ok`` is high. The model uses this earliest start, and any
   later start is also safe.

With the event paths, decision 2 takes the form that the specification
gives under "Event paths": a lane raises its next claim only after the end
path has taken its own abort, and a claim does not wait for the lane's
completion. Decision 5 holds for the abort register: a claim judged while
the abort register holds its buffer is an overrun.

With these rules the last read of a burst is latched at edge k + 1, and the
first write of the next burst in that buffer is latched at edge k + 5 at the
earliest, so the reuse rule has three edges of margin.

Results
-------

The models are run by ``make model`` (the target runs ``make -C formal
model``). It generates each verifier with ``rumur --threads 4``, compiles it
with ``cc -O2 -mcx16 -lpthread``, runs it under a 300 s limit, and fails on a
failed property, an unreached cover, a time-out or a missing tool. The
figures below are from that command on the models as committed, and make
took 116 s in all.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 839,574
     - 6,836,164
     - 51 s
     - No error found
   * - Pipeline model
     - 2,356,029
     - 3,787,101
     - 51 s
     - No error found

The pipeline model's state count includes the states between the input
choices of one cycle. Earlier forms were cut down. A message model that kept
the lane FIFO, the claim answer and the launch as separate messages and
counted burst ids for each lane was stopped after 30 minutes. With the
messages merged it passed with 5,334,322 states in 231 s, most of it in the
liveness proof, and choosing the burst id from the ids still held brought it
to 113,097 states before the event paths were added. The event paths' claim,
completion and abort registers account for the growth to the figures above.
The pipeline model with three lanes was stopped at the limit, as given under
*Model size*.

Counterexamples
---------------

Two counterexamples were found, in the first form of the pipeline model
before the event paths, with the state counts given below. The first comes
from the specification as written, and the second from a lane that takes its FIFO as empty at the grant
of its last entry. Each becomes a testbench case in the run named (*rcs2_combiner verification plan*,
section "Testbench runs").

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
       next burst names the same buffer. The claim meets the abort's
       ``done_valid`` and is an overrun (assertion "claim meets the lane's
       own abort", 8,634 states).
     - decision 2
     - ``errors``: an abort marker stalled behind a lower carrier's last
       entry on its bank, then a burst naming the same buffer at once, with
       no overrun counted and the new burst delivered

Decision 3 gives a third case for the ``stalls`` run. Both ports read
from the same banks, so the last read of a burst loses arbitration for
several cycles, while the next burst of that buffer is claimed as early as
possible. The first burst's couples must be intact.

Planted faults
--------------

Each fault below is one changed line in a copy of a committed model, made
and run under ``build/murphi/mutants`` with the same ``rumur`` and ``cc``
options as ``make model`` (two threads each). The figures were taken
before the claim and abort paths of the pipeline model took the oldest
request first. Of these faults only the first was run again on the model
as committed, and it fails with the same invariant.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Failure reported
     - States
   * - Pipeline
     - a burst start raises its claim while the lane's own abort waits
     - invariant "no claim over the lane's own abort"
     - 38,250
   * - Pipeline
     - the completion register acts only for lane 0
     - assertion "pick of a buffer that is not ready"
     - 65,705
   * - Pipeline
     - no pick mask (the specification before decision 1)
     - invariant "one owner a buffer"
     - 22,361
   * - Pipeline
     - a last entry does not wait while the lane's end request is busy
     - none (No error found, 138 s)
     - 5,085,696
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
     - a burst start raises its claim while the lane's own abort waits
     - assertion "claim meets the lane's own abort"
     - 640
   * - Message
     - completion sent after the first word
     - invariant "stored burst intact"
     - 264
   * - Message
     - port sends no release
     - liveness "all idle reachable"
     - 968,517

The two pipeline faults that give no error concern rules that the
specification keeps although two lanes do not need them for safety (see its
section "Protocol models"): the hold of a last entry while the end request
is busy and the withdrawal of a waiting claim. They rest on the testbench,
whose coverage reaches the withdrawal through one directed sweep
(*rcs2_combiner verification plan*, section "Coverage"). The hold of a last
entry is a term of the lane's write request, which line and branch coverage
do not measure. In
these runs the read assertions ("read
returns another burst", "read before the last word landed") and the
write-read collision assertion did not fire, since the invariants fired
first, so those assertions have not been seen to fail on their own.

Not covered
-----------

The models do not cover the plan lookup and its arbiter, disabled entries,
stray symbols, truncated, short and long bursts, the bank number of each word,
``dec_ready`` and the decoder port datapath, resets, or APB. A burst in the
models has exactly two words. Bank conflicts are modelled as stalls rather
than computed from bank numbers, which allows more stalls than the RTL can
have. The third lane of the pipeline model is cut as given under *Model
size*. With two lanes, oldest first and round robin differ only for claims
or aborts raised in one cycle, so the order among more lanes is covered by
the testbench alone. At the pipeline model's size no two bursts are ready at once,
because the completion register takes one completion a cycle and the pick
takes it at once, so the launch order is checked by the message model only.
