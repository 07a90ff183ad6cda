Protocol models
===============

The merge and playout rules of ``packet_control`` are checked by two Murphi
models in ``model/murphi``. Both run with rumur from ``make model``. The first
model treats the exchange between ``packet_buffer`` and ``packet_control`` as
messages. The second follows the pipeline cycle by cycle. Both are written at
the smallest size at which requests still collide, and fields that carry no
meaning in a state are undefined, so that they don't multiply the state count.

Message model
-------------

``merge_messages.m`` holds one stream. Each copy moves through messages:
header, decision, copy end, end response. Each direction on each path has one
place for a message, and a message that arrives in a state that doesn't expect
it is an error. The sender puts every packet on both paths. Each network may
lose a copy, deliver copies in any order, and add one duplicate. Every copy
that is written ends good or in error, and a copy that finds no free
descriptor ends in error at once.

``packet_control`` judges headers, handles copy ends and runs the scheduler
with the rules of the specification (Merge, Playout). ``copy_abort`` is a
level read from the in-flight record, as in the RTL. Time is abstract. Any
filling or complete slot may become due at any step, in any order, and
``pool_low`` is an input that may be high at any visit. This allows more
orders of due times than the hardware has, and no property depends on it. The
reader takes release records in order and frees descriptors. A descriptor
stands for its page chain here.

Checks:

- every output (packet or loss beat) follows the previous one by exactly one
  sequence number, and no sequence number has two outcomes
- a released packet carries the descriptor of the copy that completed its
  slot, and that copy ended good
- a loss is declared only for a head slot that is empty, with no copy of that
  packet being written and none that has completed
- a complete slot owns its descriptor, and every filling slot has a copy in
  flight that is not aborted
- when everything is idle and the window holds no packet, every descriptor is
  free and every completed packet was delivered
- from every reachable state a state is reachable in which the stream is idle
  with no complete slot (rumur ``liveness``). This is the deadlock check.

Pipeline model
--------------

``packet_pipeline.m`` has one rule, a clock cycle, that computes every
register from the previous values. The inputs of the cycle are the actions of
the two write contexts, which slot becomes due, the reader's ready, and the
stream enable. The model contains:

- the header register with A and B alternating, the judging cycle, and the
  registered decision one cycle later
- the end event register of ``packet_buffer``, which is applied in the cycle
  it is seen, before the judge of the same cycle, with the end response
  registered one cycle later
- the in-flight records and the ``copy_abort`` level
- the scheduler visit: select, three cycles of due search from a snapshot
  taken in the first search cycle, then the act cycle, which reads the head
  state live and uses the snapshot for the due bits
- the interlock: the act cycle waits while the header register holds a header,
  and also while the release queue is full
- the release queue and the reader
- page and descriptor pools with allocation from the free maps of the cycle
  start, and the free walk, one page per cycle and then the descriptor
- ``pool_low`` as a registered output of the pools
- disable and flush

Beyond the message model's checks, the pipeline model asserts that no slot is
changed by two agents in one cycle (merge, copy end, scheduler, flush walk),
that a release or loss decided from the three-cycle-old snapshot also holds
against the live state (a later complete slot is really due, so no loss is
declared early), that every used slot holds a packet of the current window
(no shift by the window size), that every page belongs to a live descriptor,
and that nothing is held once the stream is idle.

Sizes and results
-----------------

We ran both models with two threads on the project machine.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
   * - message
     - 1 stream, window 2, 3 packets, sequence space 8, 2 descriptors,
       release queue 2, 1 duplicate
     - 2,869,195
     - 16,239,708
     - 83 s
   * - pipeline
     - 1 stream, window 2, 2 sequence numbers presented in any order and
       repeated, 2 pages, 2 descriptors, up to 2 pages per copy,
       release queue 1, one disable
     - 1,378,935
     - 10,455,336
     - 105 s

Both report no error. The cover properties show that the collisions were
reached: a second copy in flight, a second copy that keeps the slot after the
first ended in error, the act cycle held by the judge, release while the pool
is low, a flush that discards a complete slot, an end event and a header of the
same packet in one cycle, and a page exhausted during a copy. rumur reports
an unreached cover as an error, so ``make model`` fails if a later edit stops
reaching one.

What the models leave out
-------------------------

- More than one stream, and therefore the round robin, the arbitration of the
  release queue between streams and the interleaving rule on ``m_pkt``.
- Relock after out-of-window headers. The message model has no sender restart,
  and no bound on how far a late copy trails the head.
- Time as numbers. Due bits are abstract, so neither the modulo 4096 compare
  nor the marking of due slots is checked.
- The visit that ends without acting when the release queue is full. In the
  pipeline model the act cycle waits for room instead.
- In the pipeline model, re-enable after the flush, sequence wrap, and the
  drain check. After the 1.4 million states were explored, the rumur liveness
  pass proved about 700 states per second, which would take hours, so the
  pipeline model checks safety only and the drain check rests on the message
  model. A run that allowed one re-enable explored 2.83 million states without
  an error in about 250 s, too close to the five-minute limit to keep.
- Word-level data. A copy is a descriptor and one or two pages, and the tag
  check of the reader is replaced by a check of the stored sequence number.

Decisions made for the models
-----------------------------

The plan and the interface left these open, and the RTL must follow them:

- The end event is applied in the cycle ``end_valid`` is seen, and the end
  response is a register. A header judged in that cycle sees the slot after
  the end.
- When the act cycle meets a header in the judging register, the scheduler
  keeps its due search result and acts in the next free cycle. It doesn't
  restart the visit.
- Flush is carried out by the scheduler. ``st_flushing`` rises in the cycle
  after the enable falls, and from then ``copy_abort`` is high for every copy
  of the stream in flight. Each act cycle of a flushing stream handles one slot
  from a walk pointer: complete goes out as ``REL_DISCARD``, filling is cleared
  (its copy is aborted), empty is left. The lock is cleared when the flush
  starts, even if the judge locked the stream in that cycle. A copy end
  decided in the cycle the enable falls may still complete a slot, because the
  abort is not yet visible. The walk therefore continues until every slot is
  empty and no copy is in flight, and that is when flushing ends.
- The end of an aborted copy never changes its slot.
- A write context never waits for a page. A copy that finds no free page,
  first or later, ends in error at once. If it waited, a filling head could wait
  for pages held by later complete slots, which ``pool_low`` cannot release
  because only a complete head is released early.
- Pages and descriptors freed in a cycle can be allocated from the next cycle.
  Two allocations in one cycle never take the same page.
- A copy in flight that is not aborted always has its slot filling with its
  sequence number. The term "slot filling" in the keep rule is therefore
  redundant, and the RTL can assert it.

Loss
----

A packet is lost when the scheduler passes its head slot while the slot is
empty and a later complete packet is due. At that moment no copy of it has
completed the slot and none is being written, so every written copy has ended
in error (MAC error, oversize, overflow end, page or descriptor exhausted) or
no copy has arrived. A copy whose header is judged after that moment is dropped
as late, even if it would have ended good, and it is counted as late. A copy
dropped as ahead of the window does not count as received either. "Loss only
when neither copy ended good" therefore means neither copy that was written.

Counterexamples
---------------

The contract rules hold in both models. To show that each collision rule is
needed, we removed it in turn and kept the counterexample. Each becomes a
directed case in the testbench's ``collide`` run.

.. list-table::
   :header-rows: 1

   * - rule removed
     - model, states to the error
     - counterexample
   * - interlock between judge and act cycle
     - pipeline, 203,788
     - B's copy of n locks the stream, then ends in error, so slot n is empty.
       A's copy of n+1 has completed and is due. A's copy of n is judged in the
       act cycle. The judge writes slot n while the scheduler declares n lost
       and moves the head, so the filling slot is left behind the head.
   * - end event before the judge (bypass)
     - pipeline, 69,327
     - A's copy of n ends in error in the judging cycle of B's header of n. The
       judge sees the slot filling and writes B as a second copy, while the
       end finds no other copy in flight and empties the slot. B's copy is
       then in flight with an empty slot, and its good end is lost.
   * - slot stays filling after an error while the other copy is written
     - message, 44,871
     - A's copy of n ends in error while B's copy of n is being written. The
       slot is emptied under B's copy (design review, second finding).

Directed cases for the ``collide`` run
--------------------------------------

The exact cycle of a collision depends on the pipeline, so each case sweeps the
arrival of the second event over a range of cycles around the first, one
simulation step at a time.

#. Judge against loss. Lock a stream with seq n on path B and end that copy
   with a MAC error. Send n+1 on A and let it become due. Sweep A's copy of n
   from 8 cycles before to 8 cycles after the due time of n+1. For every
   offset, n is either released once (from A) or declared lost once with the
   late counter incremented, never both, n+1 follows, and every page and
   descriptor returns (``busy`` falls).
#. End error against judge. Start A's copy of n, then sweep B's header of n
   from 4 cycles before to 4 cycles after A's last beat, which carries
   ``tuser`` = 1. n is released once from B and the MAC error counter of A
   counts one.
#. End good against judge. As case 2 with a good last beat on A. n is released
   once from A, B's copy is dropped as a duplicate or aborted, and the kept and
   duplicate counters agree.
#. Error while the other copy is written. B's header of n is taken first, then
   A's copy of n ends with a MAC error while B is still writing. n is
   released from B.
#. Disable during a copy end. Disable the stream in the cycle that A's last
   beat of a good copy reaches the core, with B's copy of the same packet in
   flight, one complete slot waiting, and ``m_pkt_tready`` low so the release
   queue is full. ``st_flushing`` falls, no packet of the stream leaves after
   the records queued before the disable, and the page and descriptor pools are
   full again.
#. Page exhaustion of a filling head. Hold later packets of a stream complete
   until the free pages run out, then send the head's copy longer than the
   remaining pages. The copy ends in error (page exhausted), the head is later
   declared lost, and no stream stalls.
#. Full release queue with ``pool_low``. Hold ``m_pkt_tready`` low until the
   release queue is full while ``pool_low`` is high and a complete head is not
   yet due. When ready returns, records leave in sequence order and the head is
   released before its due time.
