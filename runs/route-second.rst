Run route-second: second routed pass, with the power grid, test_mode and lane fixes
====================================================================================

The second pass from synthesis to GDS, and a whole ``signoff run`` on it. It
takes the misses of run ``route-first`` in turn. The flow of commit
``063070e`` built it from an empty build folder, stage by stage; commit
``60ff213``, which wrote the final database, GDS and views, has the same
flow but for the eco stage, which it leaves out of the chain (see Eco stage
below).

.. image:: route-second.png
   :width: 300
   :alt: Routed ilkn_bridge with the M7 bands shown as blockages

Changes and their causes
------------------------

* IR drop. In run ``route-first`` the receive link RAM dropped 5.7%. Its
  current reaches it from the M7 straps 14 to 16 um away over the M6 straps,
  which were 0.288 um wide every 10.8 um. At the kit's 0.38 ohm a square that
  is about 20 ohm each way for each strap, and about 40 mV for the RAM's
  9 mW. M6 now has straps of 0.576 um every 5.4 um, four times the
  conductance. Global routing shows the cost: M6 has 1,246,075 tracks left
  where it had 1,500,185, and is 18.2% used.
* Electrical slew. ``repair_design`` now runs with ``test_mode`` free in
  placement, after the tree and in global routing, so the inverted
  ``test_mode`` net gets its buffer tree (508 buffers in 10 nets in
  placement, ``scan_en`` included).
* Hold. The three delay buffers on each receive lane bit move from the eco
  stage to the repair after the tree, ahead of hold repair, so that the
  repairer no longer stops at those port paths.
* rtl. A ``[[retimed]]`` entry names ``step_inverted_q`` of each transmit
  lane, whose bit 0 synthesis merges with that of ``step_plain_q``. With it,
  ``signoff run --only rtl`` on the layout of run ``route-first`` passed its
  registers item (2,241 s), and the pending row was dropped.
* The repair setup that three stages repeated is one procedure in
  ``flow/common.tcl``.

Flow
----

Hold repair after the tree again stopped after one pass, now at a scan input
between a flop behind a clock gate and one on the ungated tree, 69 ps apart
at FF::

   [INFO RSZ-0046] Found 11122 endpoints with hold violations.
       final |       8 |   11644 |            0 |    +2.0% | -35.601 | -10538.006 | rx_lanes[2].decode.crc_q[25]_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The receive lane port paths are no longer the blocker: the repairer buffered
them too. Global routing ended without overflow (M2 34.6%, M6 18.2%), with
setup at -6.0 ps at SS on the routed estimates after repair. Detailed
routing took 8,448 s on 8 threads: 30,962 violations after the first
iteration, then 2,749, 1,303, 38 and none after the fifth.

.. list-table::
   :header-rows: 1

   * - Stage (flow report)
     - Setup WNS, SS (ps)
     - Hold, func, FF (ps)
     - Cells
     - Utilization
   * - clock tree and repair
     - +3.5
     - -36.1
     - 128,192
     - 51.6%
   * - global routing
     - -6.0
     - -36.6
     - 128,459
     - 51.6%
   * - routed, signoff, extracted
     - +10.1
     - -41.0
     - 128,459
     - 51.61%

Eco stage
---------

In its first form the eco stage timed on wireless nets: ``extract_parasitics``
alone gives the slow and fast corners no wires, so the session read +68.5 ps
of setup where sign-off read +12.8. It now reads the extracted wires through
a SPEF, and on the routed database of run ``route-first`` it then read
+12.83 ps and -35.79 ps, as sign-off did. There hold repair inserted 3,290
buffers and left +5.0 ps; that trial was not routed.

On this run's routed database the eco stage upsized one clock buffer, gave
the far pins of three clock nets a buffer of their own, buffered 15 slew
misses and inserted 3,580 hold buffers, which left 7,068 nets to route again.
Its detailed routing then rerouted every net in its first iteration (the
same track assignment as the full route) and was killed for memory at
44 GB, a tenth of the way through; a clean-clone CI run was going at the
same time. A full reroute would take about as long as the detailed route
itself, so the eco stage is out of the chain again and ``final`` reads the
routed database.

Sign-off
--------

``signoff run signoff/ilkn_bridge.toml -j 8 --record`` ran every check.
Lines from its report::

   PASS  drc          3 of 3 items passed, 2542 s
   PASS  lvs          7 of 7 items passed, 480 s
   PASS  routing      5 of 5 items passed, 2382 s
   PASS  gatesim      22 of 22 items passed, 1738 s
   PASS  rtl          7 of 7 items passed, 4239 s
   PASS  power        6 of 6 items passed, 1317 s
   FAIL  ir           2 of 3 items passed, 2264 s
           fail pending/drop/*: nothing fails under the pending row ilkn_bridge:ir:drop/*: remove the row
   OPEN  slack        36 of 42 items passed, 492 s
           fail hold/func/SS: -0.028947 ns (at least 0), stripe.slot_word_q[207]_reg/QN to tx_lanes[3].tx.previous_crc_q[15]_reg/SI; 229 of 47336 endpoints miss
           fail hold/func/FF: -0.041032 ns (at least 0), rx_lanes[2].decode.previous_crc_q[27]_reg/QN to rx_lanes[2].decode.crc_q[25]_reg/SI; 1324 of 47336 endpoints miss
   OPEN  electrical   11 of 13 items passed, 488 s
           fail slew/func/SS: 1 pins over; worst _184464_/B 0.3294 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed, 1631 s
           fail slew/func/TT: 64.574 ps (at most 60), rx_queue_manager.next_head[155]_reg/CLK; 3 of 22368 pins over
   SIGNOFF FAIL ilkn_bridge (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical

Each failure has a cause that the reports name:

* Hold, both modes: of the 1,324 func endpoints at FF, 1,175 are the scan
  inputs between gated and ungated leaves that the repair after the tree
  left, 145 are SRAM data and address inputs and 4 are ``rx_credit_channel``
  inputs (up to -7.1 ps). The scan inputs miss at SS too (229 endpoints,
  -28.9 ps). The eco stage would repair them but does not route yet. The
  receive capture flops meet hold (+24.4 ps at SS, +54.4 ps at FF).
* Electrical: one pin at 0.329 ns against 0.32 ns, the B input of an
  ``OA21x2`` on the transmit bank read mux, at the end of a long wire from
  its single driver. Repair on the global routes read it under the limit.
* Clocks: three pins of one leaf in the receive queue manager at up to
  64.6 ps at TT against 60 ps. The leaf is a ``BUFx16f`` with long wires; the
  eco stage splits such nets, but is out of the chain.
* IR: the drop is 2.20% on VDD and 1.74% on VSS against 3%, so the check's
  own items pass. It fails only because the pending row of run
  ``route-first`` was still in place, which the check refuses once nothing
  fails under it. The row is removed; no run has confirmed that since.

Passed as well: lock, design, bench, size, structure, placement, crossings,
equiv, coverage, grid, parasitics, corners, macros, constrained, exceptions,
sdc, mutants and goals. Setup is met in both modes at every corner, +10.1 ps
worst at a transmit lane output at SS. Power is 225.8 mW on the workload.
The rtl check notes that bit 3 of ``running_q`` in six transmit lanes never
changed in its random cycles, so behind the ``[[retimed]]`` entry that bit is
neither proved nor exercised. The run recorded its figures in
``runs/signoff.csv``.

Own checks
----------

``make area-report``: utilization 51.61% (53% limit) and SLVT 3.07% of cells
(32% limit), both pass. ``make clock-report``: core_clk skew 75.3 ps at SS
and 61.7 ps at FF pass; insertion 407.2 ps at SS fails against 350 ps
(282.4 ps at FF). The latest sink is a transmit output flop, on its lane
group's branch. ``make lane-skew``: every lane passes at SS and FF, the
widest receive spread 13.6 ps and the widest transmit spread 31.9 ps, both at
SS; at SS transmit data reaches the pins from 33.7 ps before to 9.1 ps after
the tx_clk falling edge. ``make scan-shift`` on ``6_final.v``: all eight
chains (22,362 flops) shift. ``make xcheck`` passes. Every failing case
fails as it should (``report-cases``, ``scan-shift-case``, ``xcheck-case``,
``flow-check-cases``); the floorplan case writer first stopped on this
run's placed database, since the scan inputs now have buffers, and was
mended to follow them.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-first
     - route-second
   * - IR drop, worst rail
     - 5.70%
     - 2.20%
   * - Slew misses (electrical)
     - 126 pins, 2.51 ns
     - 1 pin, 0.329 ns
   * - Clock pin slew at TT
     - 60.65 ps, 1 pin
     - 64.57 ps, 3 pins
   * - Hold, func, FF
     - -36.1 ps, 1,228 endpoints
     - -41.0 ps, 1,324 endpoints
   * - Setup, worst
     - +12.8 ps
     - +10.1 ps
   * - core_clk insertion, SS
     - 384.4 ps
     - 407.2 ps
   * - Power
     - 224.9 mW
     - 225.8 mW
   * - Standard cells
     - 128,222, 19,889.1 um2
     - 128,459, 19,917.3 um2

Views
-----

``make views`` ran on the routed database, each Liberty model in a session
of its own: the netlists, the abstract with the nine M7 bands left open, a
SPEF of all 129,623 routed signal nets, and models at SS and FF with 608 pins
for the 608 ports and 906 timing groups each.

What was not run
----------------

The eco stage's routing did not finish, as above. ``make signoff`` was not
run in one piece from a clean checkout: its parts ran in this order, with
the own checks beside the ``signoff run``. The stage times of this run add
up to about 3 hours 5 minutes to GDS on 8 threads (detailed routing 2 hours
21 minutes, global routing 10 minutes, placement and the tree about 15
minutes), the own checks and their cases to about 20 minutes, and the whole
``signoff run`` to 71 minutes (its longest check, rtl, took 4,239 s).
