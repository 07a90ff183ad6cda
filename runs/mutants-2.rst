Run mutants-2: two streams, survivors of mutants-1 answered
===========================================================

``signoff run --only lock,design,bench,mutants`` on the working tree, with the
RTL of 6dbfac2 (``NUM_STREAMS`` = 2) and the bench, reference model and cases
rewritten for two streams. The check passed (26 of 30 over all modules and 14
of 20 in control logic are the bars): 48 caught, 1 proved equivalent, 1 set
aside, 2 survived. Over all modules 28 of 30 were caught and in control logic
20 of 20. Another 24 were set aside by rule without proof, because each
changes only a RAM's idle pins, unused reads, the order of words or scan mode,
and were drawn again. The mutants took 422 s after 41 s for the bench.

The five survivors of mutants-1 were drawn again under new numbers. Three are
now caught:

* 1 (now 1, caught by ``apb``): the inactive counter must read 0 after traffic
  on enabled streams, and a stream whose flush is held by a stalled decoder,
  with its enable written again, must count each of its 12 headers as inactive.
* 28 (now 29, caught by ``lock``): the window edge part starts the stream at a
  head with bit 10 clear, and four headers behind the head by 32,767, 32,256,
  32,768 and 32,769 must count as 2 late and 2 ahead.
* 102 (now 101, caught by ``lock``): the sender restart now comes while the
  stream still holds a packet. None of its 80 headers may relock the stream,
  and the first one after the packet has left must.

A first run of the same tree found one more survivor, which the ``apb`` run now
catches. While one domain is in reset, a counter read of each of the other two
must end without ``pslverr``::

    survivor 12 (all): rtl/apb_regs.sv:253: u_apb_regs.domain_q[0] stuck at 0 in 'wait_q ? domain_q : counter_domain', in the logic of u_apb_regs.target_in_reset

Survivors::

    survivor 19 (all): rtl/packet_buffer.sv:269: 'writer_busy | pool_busy' stuck at 1, in the logic of u_packet_buffer.busy
    survivor 23 (all): rtl/packet_control.sv:184: u_packet_control.busy stuck at 0

Reading of each:

* 19: the packet branch never stops. Only power changes, and the reader's
  pipeline keeps shifting, so ``m_pkt_tdata`` differs while ``m_pkt_tvalid`` is
  0, where the interface leaves it undefined. No test at the ports can see it.
* 23: merge and scheduler no longer wake the packet branch, but every state in
  which they hold work keeps another wake term high. A complete slot and every
  queued release or discard hold pages and a descriptor, a filling slot has its
  copy in the writer, and a flushing stream is a term of its own. A queued loss
  beat is always followed by a release of the same stream whose pages stay
  held until the loss beat has been sent. The reading in mutants-1 does not
  hold, because a stalled ``m_pkt`` keeps the reader busy. We found no input
  that shows this mutant.

After this run the ``copy_error`` run gained packets of one word whose copy on
one path ends with a MAC error. ``rx_parser`` counted such a copy as a MAC error
only, where the Interface document (MAC input, checks and drops) also counts
it as forwarded, so ``copy_error`` failed. The parser now judges a one-word
packet on its header like any other and ends the forwarded copy in error, and
all twelve runs pass again with coverage at 99.6% of lines and 99.3% of
branches (``make bench``, with the mutant figures of that run in the run table
of the next record).
