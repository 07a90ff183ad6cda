Run mutants-1: first mutant run on the passing bench
====================================================

``signoff run --only lock,design,bench,mutants`` on commit 980abf7 (bench)
with the RTL of 2425cd3, the first landing whose twelve bench runs all pass.
The check passed (26 of 30 over all modules and 14 of 20 in control logic are
the bars): 45 caught, 1 proved equivalent, 1 set aside, 5 survived. The run
took 481 s.

Survivors, each still to be answered with a better test::

    survivor 1 (all): rtl/merge.sv:387: '~judged_active' stuck at 1, in the logic of u_packet_control.u_merge.drop_inactive
    survivor 18 (all): rtl/packet_buffer.sv:269: 'writer_busy | pool_busy' stuck at 1, in the logic of u_packet_buffer.busy
    survivor 22 (all): rtl/packet_control.sv:184: u_packet_control.busy stuck at 0
    survivor 28 (all): rtl/merge.sv:267: u_packet_control.u_merge.judge_head_q[10] stuck at 1 in 'judge_head_q - judge_seq_q', in the logic of u_packet_control.u_merge.behind
    survivor 102 (control): rtl/merge.sv:361: 'judged_count_one & end_clear_now' stuck at 1 in '| (judged_count_one & end_clear_now', in the logic of u_packet_control.u_merge.judged_slots_empty

Reading of each, not yet turned into tests:

* 1: a header of an inactive stream is still dropped by another term, so the
  bench never sees the inactive count differ. A test that counts inactive
  drops exactly, with a header arriving while its stream flushes, should show
  it.
* 18 and 22: the busy flags open the packet branch gate. Stuck open, only
  power changes; stuck closed (22), the other wake terms kept the branch open
  in every run. A run that leaves work in the branch with no stream enabled
  and no FIFO word (a flush that ends while the decoder stalls) should show it.
* 28: bit 10 of the head in the "behind" subtraction decides late against
  ahead only for offsets near 2^15. A header about 32,768 behind the head
  tells the two counters apart.
* 102: the "stream holds no packet" term for relock, where an end event empties
  the last slot in the judging cycle. The relock test needs a header at the
  64th out-of-window arrival in exactly that cycle.
