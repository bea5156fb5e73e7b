First bench and mutant runs
===========================

The bench ran through ``signoff run signoff/ilkn_bridge.toml --only
lock,design,bench`` at commit ``26d8b5f``, and the mutants through ``--only
mutants`` at ``fd2cf34``, both with 8 to 10 cores.

Report lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 35 s
   figures: bench_tx_beat_pct=92 bench_rx_beat_pct=92 bench_xoff_cycles=11
   FAIL  mutants      1 of 2 items passed, 393 s
         fail all: 66.667 % (at least 85), 20 of 30 caught

Before this, every run failed. Two causes lay in the bench and one in the
build. The bench drove its stimulus on the rising edge, racing the design's
flops behind the clock mux, and a Verilator 5.046 fault replaced whole queues
in per-channel arrays of 48 entries, so the bench now drives on the falling
edge and sizes those arrays to powers of two. The build took 13 minutes
because Verilator evaluated the CRC matrices as constant functions in every
unit that used them; with the matrices as generated literals it takes 45
seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - bench runs passing
     - 0 of 9
     - 9 of 9 (10 of 10 with the later ``overflow`` run)
   * - bench build
     - 13 min 27 s
     - 45 s
   * - transmit and receive beats
     - 0% (link never up in the workload)
     - 92.0% and 92.0%
   * - XOFF bound
     - not measured
     - 11 cycles

The mutant survivors, by the check's own notes, include a stuck forwarded
clock (the bench did not watch ``tx_clk_a``), a lane whose fast XOFF is
ignored (no XOFF event fell on that lane), a counter cleared by a write to
another register, and the transmit link RAM refill, which a transmit queue
never reaches, since the credits allow a channel at most two queued blocks.
Better tests for those survivors followed (commit ``022a3cc``): the bench now
checks the forwarded clocks, an XOFF and its hold on every lane and page,
counters against writes to other registers, frame lock at the fourth sync,
round-robin grants at queue depth two on every channel, and a close behind a
stalled egress. The next mutant run caught 26 of 30 and 19 of 20, meeting
both bars. Its remaining survivors are the transmit link RAM path, which no
legal traffic reaches, the exact release cycle of the core reset, which the
specification does not state, a reset value that only moves the word-lock
search by one block, and a first-and-last metaframe word that a metaframe of
at least 64 blocks never has.

Not run: coverage, gate-level simulation, and every layout and timing check.
