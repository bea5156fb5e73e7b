Run closure-fourth: the fifth core_clk tree, routed, and the closing run
========================================================================

The fourth pass of the closure work and its closing run. The pass laid out
the design again from synthesis on the branch ``next-pass`` (commits
``380261b`` to ``d268ee6``), on 8 threads, with the tree of run
``cts-fifth`` in the flow and the three fixes that run ``next-pass-grt``
asked for. The branch was merged into ``main`` as ``e352eac`` and, with the
last ECO change, as ``1c4aae1``.

The closing run is ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` from a
clean clone of commit ``2af55f6``, with ``build/`` linked to a copy of the
build folder of the attempt before it. Every flow stage was matched by the
content hash of its inputs and kept, and the own checks and ``signoff run``
ran. Two attempts came before it.

.. list-table::
   :header-rows: 1

   * - Commit
     - End
   * - ``e359834``
     - stopped in the own checks: ``make lane-skew`` failed on receive lane
       2, 55.1 ps against 50
   * - ``1c4aae1``
     - the ECO stage ran again with the trim of late receive bits, and every
       own check passed; stopped when ``make report-cases`` failed, since
       its case generator followed a receive pin through at most 8 buffers
       and the bits now carry up to 10
   * - ``2af55f6``
     - the case generator follows up to 16 buffers; the closing run

Changes
-------

Run ``next-pass-grt`` took the fifth tree to global routing and missed three
things there. Each got a fix at its cause, and the ECO stage got three
repairs that the extracted wires of this pass called for.

.. list-table::
   :header-rows: 1

   * - Miss in run ``next-pass-grt``
     - Cause
     - Fix
   * - Transmit lane 4 spread 59.4 ps, port setup -17.4 ps
     - after the reorder by clock leaf, the QN of bit 0's flop drove a scan
       input 42 um away, and its clock-to-output rose to 115 ps
     - the repair after the tree puts a ``BUFx2`` beside each of the 128
       transmit lane flops on its scan hop, so every bit sees the same small
       load
   * - Shift hold at FF -35.3 ps on all 128 receive capture flops
     - the faster core tree moved the shift port reference, the mean
       ``scan_clk`` arrival, 63 ps earlier, and the receive lanes carried a
       fixed three delay cells a bit
     - the shift hold stage adds whole cells to every bit of a lane until
       the lane meets 10 ps
   * - The ECO's tie repair would replace all 229 tie cells
     - ``repair_tie_fanout`` replaces every tie cell, even one that drives a
       single pin
     - the ECO repairs tie fanout only when a tie cell drives more than one
       pin

The shift hold stage's lines show the lanes before and after::

   receive lane 0: shift hold -38.5 ps with 3 delay cells a bit, 17.8 ps with 9
   receive lane 3: shift hold -45.6 ps with 3 delay cells a bit, 10.6 ps with 9
   receive lane 7: shift hold -27.7 ps with 3 delay cells a bit, 19.1 ps with 8
   shift hold after: worst 10.03 ps, 0 endpoints under 10 ps, 0 under 0

At global routing two new misses showed. ``tx_clk_b`` read +39.7 ps of setup
and -4.6 ps of hold at SS. The tree stage sets the forwarded clocks' delay
cells on placement estimates, and the scan hop buffers, added after it, made
the output flops faster. The ECO stage now times both groups on the
extracted wires in a session of the slow corner alone and takes out the
delay cells next to the inverter that bring setup and hold closest. On the
routed database of run ``closure-third`` that session read the sign-off
slacks exactly (``tx_clk_a`` 20.0 and 6.5 ps, ``tx_clk_b`` 9.4 and 3.6 ps)
and took nothing out. Here it read::

   forwarded clocks: tx_clk_a has 7 delay cells of 19.6 ps, setup slack 16.9 ps, hold slack 6.2 ps; 0 to take out, which leaves about 16.9 and 6.2 ps
   forwarded clocks: tx_clk_b has 7 delay cells of 20.5 ps, setup slack 36.4 ps, hold slack -0.2 ps; 1 to take out, which leaves about 15.9 and 20.3 ps

The other was the path from ``scan_in[0]`` to the first flop of a core
chain, which the reorder by clock leaf puts on the latest leaf. Shift read
it at -3.9 ps at FF and func at +3.4 ps, since shift counts from the mean
``scan_clk`` arrival. Only the shift hold stage repairs shift, so the ECO
stage, which repairs func, now asks the scan inputs for 15 ps more hold.

The first closing attempt's ``make lane-skew`` failed on receive lane 2,
which spread 52.6 ps in the late and 55.1 ps in the early analysis at SS,
against 50. One bit caused it. The legalizer had
strung out the nine delay cells of bit 9, whose nets carried 2.1 to 2.6 fF
where the other bits' carried 0.7 to 0.9 fF, and the bit read 88.1 ps where
the other 15 read 35.4 to 59.8 ps. The session of the slow corner that
balances the forwarded clocks now also takes whole delay cells out of a
receive bit that lags its lane's median by more than one of its own cells.
Its lines in the ECO stage of the attempt from ``1c4aae1``, which the
closing run kept::

   receive lanes: lane 2 spreads 52.6 ps at SS, median 295.6 ps
   receive lanes: rx_lane2_data[9] lags 39.1 ps against the median, cells of 26.6 ps; 1 to take out
   ECO: rx_lane2_bit9_delay_013649 taken out of rx_lane2_data[9]

The shift reports of the stages also stopped timing paths from ``scan_en``,
which sign-off holds at 1. Those paths to the scan enables had read -31.7
ps and hidden every other shift hold figure.

The pass
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - Synthesis to placement
     - 622
     - 112,226 cells placed
   * - Clock tree stage
     - 293
     - core_clk 340.3 and 63.6 ps at SS on estimates, as in run
       ``next-pass-grt``
   * - Repair after the tree
     - 193
     - 128 scan hop buffers, 1,393 hold buffers
   * - Shift hold
     - 128
     - 8 or 9 delay cells a receive bit, 301 hold buffers
   * - Global routing
     - 585
     - 0 overflow, 1,810 hold buffers, 119,901 cells
   * - Detailed routing
     - 3,495
     - 0 violations, 973,432 um, peak 38.5 GB
   * - ECO (attempt from ``1c4aae1``, kept)
     - 820
     - one delay cell out of ``tx_clk_b`` and one out of receive lane 2 bit
       9, 4 slew and 12 hold buffers, 30 nets rerouted in 2 rounds
   * - Final
     - 55
     -

Detailed routing took 53 minutes of router time, against 2 hours 38
minutes for the same design in run ``closure-first``, when other jobs
shared the machine. Its peak was 38.5 GB. The ECO stage's rounds, as the
closing run kept them::

   ECO: round 1 left 0 routing violations and 3 corner markers, 1 nets to route again
   ECO: round 2 left 0 routing violations and 0 corner markers, 0 nets to route again
   ECO: 30 nets rerouted in 2 rounds
   ECO: 0 nets unrouted, 0 routing violations, 0 nets with antenna violations

.. list-table::
   :header-rows: 1

   * - Figure, ECO session (ps)
     - Routed
     - After the ECO
   * - Worst setup slack, core_clk at SS
     - +16.95
     - +16.95
   * - Worst setup slack, rx_clk_a at SS
     - +20.59
     - +25.08
   * - Worst hold slack, core_clk at FF
     - -3.63
     - +4.89

The routed tree, timed on the extracted wires before the ECO stage, reads
324.6 ps of insertion and 71.8 ps of skew at SS, and 231.6 and 58.0 ps at
FF. The global-route estimates of run ``next-pass-grt`` had read 361.0 ps.

Sign-off
--------

The closing run took 1 hour 28 minutes on 8 threads, with every flow stage
and view kept, at a peak of 14.0 GB in one process (``/usr/bin/time``). All
16 own checks and failing cases of ``make signoff`` passed, and so did the
command::

   lane_skew: SS receive lane 1: spread 41.2 ps, pass
   insertion         324.6      350.0  pass    rx_banks.read_data[53]_reg/CLK
   skew, late         71.8       80.0  pass    rx_banks.bank[4].ram.macro/clk to rx_banks.read_data[53]_reg/CLK
   utilization                     51.15     53.0  pass
   handoff_sdc_check: 120 passed, 0 failed
   XOFF LATENCY PASS: worst 11 of 20 core cycles over 40 events, FIGURE xoff_cycles 11 agrees
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  slack        42 of 42 items passed, 503 s
   PASS  routing      5 of 5 items passed, 2350 s
   PASS  drc          3 of 3 items passed, 2472 s
   PASS  rtl          7 of 7 items passed, 3919 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilkn_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The equivalence check covers the split clock gates and the trimmed delay
cells. The run was made with ``--record``, so the record check wrote the
run's figures into ``runs/signoff.csv`` and compared none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``closure-third``
     - Run ``closure-fourth``
   * - Verdict
     - SIGNOFF PASS, core_clk own check failing
     - SIGNOFF PASS, every own check passing
   * - core_clk insertion and skew at SS (ps)
     - 414.6, 102.7
     - 324.6, 71.8
   * - core_clk insertion and skew at FF (ps)
     - 278.5, 68.5
     - 231.6, 58.0
   * - Worst setup slack, SS (ps)
     - +9.4
     - +14.7
   * - Worst hold slack, SS, TT and FF (ps)
     - +3.6, +16.5, +4.1
     - +6.2, +18.9, +4.9
   * - Worst lane spread, receive and transmit, SS (ps)
     - 25.4, 39.7
     - 41.2, 19.0
   * - Placed cells
     - 121,449
     - 119,915
   * - Utilization
     - 51.42%
     - 51.15%
   * - SLVT share of cells
     - 3.29%
     - 2.42%
   * - Wire length (um)
     - 966,399
     - 973,251
   * - Static IR drop, worst rail (estimate)
     - 1.99%
     - 2.40%
   * - Power on the workload (estimate)
     - 225.6 mW
     - 233.0 mW
   * - Clock power (estimate)
     - 17.1 mW
     - 24.2 mW

Power rose 7.4 mW and the IR drop 0.41 points. Clock power accounts for 7.0
mW of it: the tree now switches 1,321 ``ICGx4`` gate copies where it had
335 gates, with fewer buffers (1,021 against 2,464 in run
``closure-second``). The receive lanes' 8 or 9 delay cells a bit, about 700
more cells than before, switch only with the lane data. The transmit spread
fell from 39.7 to 19.0 ps, since the scan hop buffers give every output flop
the same load. The receive spread rose from 25.4 to 41.2 ps with the longer
delay chains.

What failed or went unchecked
-----------------------------

* The two attempts before the closing run failed in the own checks: receive
  lane 2's spread, mended by the ECO's trim, and the lane report cases'
  buffer limit, mended in their generator. Both are in the table at the
  top.
* Release 1.0 is not part of this run. Its ``signoff run --release`` reads
  the figures that this run recorded.
* The ECO stage's lane session names a missing arrival as a forwarded clock
  error, also for a receive pin. The message is wrong and the check stands.
* The shift hold of the scan input paths on the routed database is judged
  only by ``signoff``: the ECO stage repairs func, with 15 ps more hold on
  those paths. ``signoff`` read shift hold at +4.9 ps at FF.
* The forwarded clock balance and the receive trim are made in the ECO
  stage, on the routed database, and not where the cells are set.
* Every figure of the macros' paths, power and clock pins rests on their
  typical-only timing model and abstract views, so it is an estimate.
