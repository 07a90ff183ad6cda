Run mutants-3: the packet branch gate under test
================================================

``signoff run signoff/borneo_djr.toml --only lock,design,bench,coverage,mutants
--out build/signoff/mutants_h/run1`` on the working tree, with the RTL of
25925da and the design's bench unchanged. The configuration now lists a second
bench (``[[extra_bench]]``), which is the design's bench with
``tb/packet_gate_check.sv`` added. That file holds a check of the packet
branch's gate enable, bound to the kit's gating cell. All five checks passed::

    PASS  bench        19 of 19 items passed, 428 s
    PASS  coverage     9 of 9 items passed, 446 s
    PASS  mutants      2 of 2 items passed, 1430 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 23 (all): rtl/packet_control.sv:184: u_packet_control.busy stuck at 0

.. list-table::
   :header-rows: 1

   * - figure
     - mutants-2
     - mutants-3
   * - caught over all modules (bar 26 of 30)
     - 28 of 30
     - 29 of 30
   * - caught in control logic (bar 14 of 20)
     - 20 of 20
     - 20 of 20
   * - proved equivalent, set aside
     - 1, 1
     - 1, 1
   * - survivors
     - 19, 23
     - 23
   * - lines, branches covered
     - 99.6%, 99.3%
     - 99.6%, 99.3%

A formal run shared the same three cores for part of the time, so the times are
not comparable with those of mutants-2.

The check sits in a second bench because the design check allows the design's
own bench no reference inside the design. It is bound to the cell
``ICGx1_ASAP7_75t_R`` and acts only in the instance under ``u_gate_pkt``,
because the mutant runs simulate a flattened design in which only cell
instances keep their names.

Rules checked
-------------

The Specification (Clock structure) gives the enable of the ``clk_pkt`` gate as
FIFO words waiting, a stream enabled or flushing, ``packet_control`` or
``packet_buffer`` busy, and the reset hold, registered on ``clk_aon``. With all
streams unsubscribed ``clk_pkt`` stops. The bench sees these terms only at the
ports, so each rule is stated on what the ports show. The enable is sampled at
every falling edge of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - condition at the ports
     - enable
     - source
   * - ``s_coef_tready`` 0 for two samples in a row (core reset and gate hold)
     - 1
     - Interface document, Resets: the gates are held open during the reset
       and the 4 cycles after it
   * - a stream whose enable was written 1 and whose ``SSTAT[0]`` has read 1
       since, up to the next write of its CTRL with the enable 0 or ``presetn``
     - 1
     - Specification, Clock structure: a stream enabled
   * - ``m_pkt_tvalid`` 1 for two samples in a row
     - 1
     - Specification, Units and clocks: the ``m_pkt`` port registers belong to
       ``packet_buffer``
   * - every stream's ``SSTAT`` read 0 with its enable written 0, no write of
       an enable since, ``m_pkt_tvalid`` 0 and ``s_coef_tready`` 1, for 2 us
     - 0
     - Specification, Clock structure and Disable and flush

The Specification gives no bound on how soon the gate shuts once the block is
idle, because it does not say how long the busy flags stay up after the last
word, release or free. The check allows the 2 us that the ``apb`` run already
waits before its counter reads with the packet branch gated. On the RTL the
enable fell within one cycle of the idle condition wherever that was reached.
The idle rule was applied over about 19.5 us of the ``idle`` run and about
0.5 us of the ``apb`` run.

Mutant 19
---------

The mutant run shows the check failing on mutant 19, which holds
``writer_busy | pool_busy`` at 1. The second bench's ``idle`` run caught it::

    19,all,caught,borneo_djr_tb.test=idle,"rtl/packet_buffer.sv:269: 'writer_busy | pool_busy' stuck at 1, in the logic of u_packet_buffer.busy"
    BENCH FAIL at 12337.872 ns: packet branch gate enable 1 after 2001 ns with every stream disabled and idle, no beat on m_pkt and the core out of reset

The same change applied by hand to a copy of the RTL, with the second bench
built around it, failed the ``idle`` run with the same line and the ``apb`` run
at 4,027.968 ns. The other ten runs passed.

Survivor 23
-----------

Mutant 23 (``u_packet_control.busy`` stuck at 0) passes every run of both
benches, and applied by hand it passes all twelve runs with the check. We have
no input that shows it. The reading in mutants-2, that every state in which
merge or scheduler holds work keeps another wake term high, is neither shown
wrong nor proved. We tried to
prove this with SymbiYosys (Packet branch wake proof, in ``tests/busy_wake``),
asserting that the ``packet_control`` flag is never the only wake term while
the hold is off. k-induction of depth 8 ended ``DONE (UNKNOWN, rc=4)``, with an
induction trace that starts from a state that cannot be reached from reset, so
the proof is undecided and the mutant stays a survivor.

Not checked
-----------

* The 2 us of the idle rule is the bench's own figure, not a bound from the
  Specification.
* The FIFO and flushing terms are not checked on their own. The bench cannot
  tell when a word sits in a FIFO or when a flush ends, and only uses ``SSTAT``
  reads, which lag the core.
* The second bench does not count at a release. By the design's own bench alone
  the mutant figure is 28 of 30, as in mutants-2.
* Gate simulation does not run the second bench, so the check has not seen a
  netlist.
* The ``clk_cnc`` gate is not checked.
* The check is bound by the name of the gate cell in the RTL. If that cell
  changes, a bind that meets no instance passes without checking anything.
