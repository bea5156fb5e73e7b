Run route-third: hold, clock pin and slew repair ahead of detailed routing
========================================================================

The third routed pass and a whole ``signoff run`` on it. It takes the hold,
clock pin slew and slew misses of run ``route-second``, whose repair was left
to the eco stage, and does that repair in global routing instead, so that one
detailed route carries it. Commit ``cc45b57`` built it. Every stage up to the
repair after the tree is that of run ``route-second`` and was kept, since
its inputs did not change; global routing and every later stage ran again.

.. image:: route-third.png
   :width: 300
   :alt: Routed ilkn_bridge with the M7 bands shown as blockages

Changes and their causes
------------------------

* Hold. In run ``route-second`` the repair after the tree stopped after one
  pass at -35.6 ps, and the routed design kept 1,324 misses at FF. The eco
  stage repaired them on the extracted wires, but its detailed routing
  reroutes every net. Global routing now repairs hold first, on the
  placement estimates with a margin of 15 ps, and calls the repairer again
  while it still gains. The first call inserted 10,407 buffers and reached
  +15.0 ps on those estimates::

     hold round 1 from -36.09 ps
     [INFO RSZ-0046] Found 7654 endpoints with hold violations.
         final |       0 |   10407 |            0 |    +1.8% |  15.001 |   0.000 | rx_queue_manager.tail[292]_reg/SI
     hold after repair on the placement estimates 15.00 ps

* Clock pin slew. Global routing now mends clock pins above 50 ps at SS on
  the global routes, before detailed routing. It upsized five tree buffers
  and gave the far pins of four ``BUFx16f`` leaves a ``BUFx8`` of their own.
  The code is one procedure in ``flow/clock_pins.tcl``, which the eco stage
  shares.
* Electrical slew. ``repair_design`` in global routing keeps a 10% margin on
  slew and capacitance, since the one pin that failed sign-off had read under
  the limit there. It buffered 210 nets.

A first try did not serve. Hold repair on the global-route estimates,
after routing, was still in its first pass after 40 minutes on one thread,
since every buffer reroutes its nets; that run was stopped. Two tool faults
were met on the way. A swap of a cell's master through odb leaves the
estimated wires stale, and ``insert_buffer`` then stops with EST-0104, so the
procedure now makes its swaps last and global routing estimates again after
it. ``insert_buffer`` at a location crashed with SIGFPE in the detailed
placer until ``detailed_placement`` had run once in the session.

Flow
----

Global routing ended without overflow (M2 35.3%, M6 18.0%) in 939 s.
Detailed routing took 9,534 s on 8 threads: 31,399 violations after the
first iteration, then 2,727, 1,402, 38, 8, 8 and none. Its peak memory was
about 41 GB.

.. list-table::
   :header-rows: 1

   * - Stage (flow report, one corner a session)
     - Setup, func, SS (ps)
     - Hold, func, FF (ps)
     - Cells
     - Utilization
   * - clock tree and repair (as run ``route-second``)
     - +0.1
     - -36.1
     - 128,192
     - 51.6%
   * - global routing, run ``route-second``
     - -6.0
     - -36.6
     - 128,459
     - 51.6%
   * - global routing, this run
     - -11.6
     - -13.5
     - 138,979
     - 52.6%
   * - routed, signoff, extracted
     - +5.9
     - -15.7
     - 138,979
     - 52.56%

On the paths that stay open the placement estimates read hold at least
15 ps, and up to about 31 ps, better than the extracted wires; the global
routes read them close to the extracted wires (-13.5 ps against -12.1 ps on
the worst ingress scan input). The comment in ``flow/global_route.tcl`` that
sets the 15 ps margin rests on the worst path of run ``route-second``, where
the gap was 5 ps, and is too hopeful for these.

Sign-off
--------

``signoff run signoff/ilkn_bridge.toml -j 8 --record`` ran every check.
Lines from its report, with the pending reasons of run ``route-second`` that
follow each hold line left out::

   PASS  lvs          7 of 7 items passed, 482 s
   FAIL  electrical   13 of 14 items passed, 528 s
           fail pending/slew/*: nothing fails under the pending row ilkn_bridge:electrical:slew/*: remove the row
   OPEN  slack        38 of 42 items passed, 533 s
           fail hold/func/TT: -0.001265 ns (at least 0), ingress.buffer_data[192]_reg/QN to ingress.buffer_data[76]_reg/SI; 3 of 47336 endpoints miss, by 0.001959 ns in all
           fail hold/func/FF: -0.015705 ns (at least 0), ingress.request_data[54]_reg/QN to tx_banks.bank[2].ram.macro/wd_in[54]; 62 of 47336 endpoints miss, by 0.3078 ns in all
           fail hold/shift/TT: -0.001265 ns (at least 0), ingress.buffer_data[192]_reg/QN to ingress.buffer_data[76]_reg/SI; 3 of 47337 endpoints miss, by 0.001959 ns in all
           fail hold/shift/FF: -0.015705 ns (at least 0), ingress.request_data[54]_reg/QN to tx_banks.bank[2].ram.macro/wd_in[54]; 77 of 47337 endpoints miss, by 0.3231 ns in all
   PASS  power        6 of 6 items passed, 1199 s
   FAIL  clocks       16 of 17 items passed, 1482 s
           fail pending/slew/*/TT: nothing fails under the pending row ilkn_bridge:clocks:slew/*/TT: remove the row
   PASS  gatesim      22 of 22 items passed, 1826 s
   PASS  ir           2 of 2 items passed, 2063 s
   PASS  routing      5 of 5 items passed, 2239 s
   PASS  drc          3 of 3 items passed, 2487 s
   PASS  rtl          7 of 7 items passed, 3946 s
   SIGNOFF FAIL ilkn_bridge (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each failure has a cause that the reports name:

* Hold at FF, both modes: 62 endpoints in func, down from 1,324, worst
  -15.7 ps. 39 are data inputs of the transmit banks 0 to 3, the worst
  ``wd_in[54]`` of bank 2 from ``ingress.request_data[54]``. 23 are scan
  inputs, 21 of them in ``ingress.buffer_data`` (worst -12.1 ps) and two on
  receive queue manager flops behind the clock pins that global routing
  split. Shift adds 15 input paths from ``s_tx_tdata`` and ``rx_credit_valid``
  into the ingress buffer, up to -1.8 ps. Hold at SS is met (+2.1 ps).
* Hold at TT, both modes: three scan inputs in ``ingress.buffer_data``, up to
  -1.3 ps.
* Electrical: no pin is over its limit any more. The check fails only on the
  pending row of run ``route-second``, which is removed.
* Clocks: no clock pin is over 60 ps at TT any more. The check fails only on
  the pending row of run ``route-second``, which is removed.

Setup is met in both modes at every corner, +5.9 ps worst at
``tx_lane0_data[14]`` at SS. Static IR drop is 2.24% on VDD and 1.75% on
VSS against 3%, and the ir check passes now that its stale pending row is
gone. Power is 226.8 mW on the workload. The run recorded its figures in
``runs/signoff.csv``.

Own checks
----------

``make area-report``: utilization 52.56% (53% limit) and SLVT 2.84% of cells
(32% limit), both pass. ``make clock-report``: at SS the core_clk skew is
85.2 ps against 80 ps and the insertion 415.2 ps against 350 ps, both fail;
at FF they are 64.6 ps and 284.0 ps and pass. The latest sink at SS is
``rx_queue_manager.head[155]_reg``, one of the pins that the clock pin
mending moved onto a buffer of its own, which adds a level to the tree.
``make lane-skew``: every lane passes at SS and FF, the widest receive
spread 22.8 ps and the widest transmit spread 36.0 ps, both at SS. At SS
transmit data reaches the pins from 35.4 ps before to 13.3 ps after the
tx_clk falling edge. ``make scan-shift`` on ``6_final.v``: all eight chains
(22,362 flops) shift. ``make xcheck`` passes. Every failing case fails as it
should (``report-cases``, ``scan-shift-case``, ``xcheck-case``,
``flow-check-cases``).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-second
     - route-third
   * - Hold, func, FF
     - -41.0 ps, 1,324 endpoints
     - -15.7 ps, 62 endpoints
   * - Hold, func, SS
     - -28.9 ps, 229 endpoints
     - met, +2.1 ps
   * - Slew misses (electrical)
     - 1 pin, 0.329 ns
     - none
   * - Clock pin slew at TT
     - 64.57 ps, 3 pins
     - none over 60 ps
   * - Setup, worst
     - +10.1 ps
     - +5.9 ps
   * - core_clk skew, SS
     - 75.3 ps
     - 85.2 ps
   * - core_clk insertion, SS
     - 407.2 ps
     - 415.2 ps
   * - Standard cells
     - 128,459, 19,917.3 um2
     - 138,979, 20,718.0 um2
   * - Buffers among them
     - not counted
     - 31,299, 3,241.4 um2
   * - Utilization
     - 51.61%
     - 52.56%

Views
-----

``make views`` ran on the routed database, each Liberty model in a session
of its own: the netlists, the abstract with the nine M7 bands left open, a
SPEF of all 140,143 routed signal nets, and models at SS and FF with 608 pins
for the 608 ports and 906 timing groups each.

Next steps
----------

The open hold paths are ones that the placement estimates read too well. A
second hold repair on the global routes, after the first, would see them:
that run read the ingress scan inputs at -13.5 ps. With few endpoints left it
should be short, where a repair of all of them there was not. The split of
a clock leaf should copy the leaf buffer beside its far pins rather than
hang a buffer below it, so that those pins keep the depth of the others; that
would take back the skew that this run lost.

What was not run
----------------

The eco stage was not run. ``make signoff`` ran on the build folder of run
``route-second`` and rebuilt global routing and every later stage; it was
stopped once the views were written, and its own checks and the
``signoff run`` then ran side by side. The own checks took about 17
minutes. The stage times to GDS and the views add up to about 3 hours 20 minutes on 8
threads (detailed routing 2 hours 39 minutes, global routing 16 minutes),
and the ``signoff run`` took about one hour (rtl 3,946 s).
