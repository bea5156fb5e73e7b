Run sync-lock-first: the first layout of release 1.2
====================================================

The first pass of the flow on release 1.2's RTL, from synthesis to the final
database in an empty build folder, on 8 threads. The RTL is that of commit
``fcce724``, where each receive lane takes word lock from the sync word at
every bit offset and each transmit lane registers its word's ones count.
The pass ran in the working checkout. Global routing ran twice and the ECO
stage twice, each time after a change of its own script, and every other
stage once. The pass did not reach the final database and has no sign-off
run. The picture shows its routed database, before the ECO.

.. image:: sync-lock-first.png
   :width: 350
   :alt: Routed ilkn_bridge of run sync-lock-first before the ECO: transmit banks north, receive banks south, logic band between


.. list-table::
   :header-rows: 1

   * - Commit
     - Stages
     - End
   * - ``fcce724``
     - synthesis to global routing
     - setup -21.6 ps at SS on the global routes, on a transmit bank read path
   * - ``b9cba78``
     - global routing to the ECO stage
     - the ECO routing session was killed for memory in its fourth iteration
   * - ``6b29201``
     - ECO stage
     - the routing session, now alone, was stopped for memory in its fourth
       iteration again

Cause and fix
-------------

Synthesis gave 124,474 cells and 39,865.9 um2 with the macros, against
116,396 cells and 39,006.8 um2 for release 1.1. The sync search adds about
850 cells to each receive lane: a synthesis of one lane alone gave 4,348
cells against 3,499. A first version compared all 80 sync quarters of each
window and took 4,804 cells a lane. Each window's upper 48 quarters are the
next window's lower 48, so the search now keeps those matches in 96 flops a
lane and compares only the 32 new quarters. Placement stood at 50.8% and
the tree stage at 52.0%, against 49.7% and 50.9% in release 1.1.

Global routing first ended at -21.6 ps of setup at SS. Its setup repair had
reached +0.015 ps, and the incremental route of the repaired and
hold-buffered nets then moved a transmit bank read path::

   tx_banks.read_data[118]_reg/D (SDFHx1_ASAP7_75t_L) 1127.18 1148.78  -21.61 (VIOLATED)
       44   28.98  185.70  237.63  831.84 ^ place11849/Y (BUFx2_ASAP7_75t_L)
        1   29.64  201.71  105.44  937.28 ^ _199855_/Y (OA21x2_ASAP7_75t_L)

The stage now repairs setup once more on the new routes when a miss is
left, and legalizes and routes incrementally again. Two Vt swaps brought it
to +0.02 ps with no overflow::

   setup after the incremental route -21.61 ps
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   worst slack max 0.02
   worst slack min 10.18

Detailed routing took 72 minutes and ended with no violation, at a router
peak of 39.3 GB (53 minutes and 38.2 GB in release 1.1).

The ECO stage's first run repaired 56 nets and started its routing session.
The session ran ``pin_access`` and routed again 101 routed nets that end on
a pin at a routing cell boundary away from the pin's access point, most of
them on SRAM data pins, so 157 nets in all. The router then grew past 42.6 GB
in its fourth iteration, beside the repair session, which still held 4.2 GB
while it waited. The run's memory guard had been stopped, and the kernel
killed the router at 44.8 GB::

   ECO route: 101 routed nets routed again for their pin access, 157 nets to route
   [INFO DRT-0199]   Number of violations = 1281.
   [INFO DRT-0199]   Number of violations = 103.
   [INFO DRT-0199]   Number of violations = 76.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
       elapsed time = 00:00:01, memory = 42632.48 (MB).
   bash: line 1: 12669 Killed                  /usr/local/bin/openroad.bin -no_init -exit flow/eco_route.tcl 2>&1
   Error: eco.tcl, 192 ECO: the routing session failed and left no ECO database, see build/flow/6_5_eco.route.log

The stage stopped as it should, with no database left. ``flow/eco.sh`` now
runs the repair, the routing session and the checks as three sessions one
after the other, so the router runs alone. The second run repaired the same
56 nets, found the same 101 nets for their pin access and followed the first
run's violation counts exactly (1,281, 103 and 76). In the fourth iteration,
a guides tiles iteration, the router alone reached 44.0 GB at 20%, and the
memory guard stopped it at 0.9 GB free::

   [INFO DRT-0195] Start 3rd guides tiles iteration.
       Completing 20% with 76 violations.
       elapsed time = 00:00:04, memory = 43976.80 (MB).
   GUARD: killed at MemAvailable 890252 kB

Release 1.1's ECO reroute of 60 nets also ran a guides tiles iteration as
its fourth, and grew by 0.75 GB there, to 39.6 GB. Here 157 nets were
routed, 101 of them found for their pin access and most of those on SRAM
data pins, whose long wires the guides tiles iteration takes in whole. The
search now leaves macro pins out. DRT-1231 came from a cell pin in release
1.1, and a macro pin is a wide shape with many access points.

The routing session then ran alone on the same unrouted database, outside
make, with macro pins left out of the search. It found 16 nets for their pin
access, so 72 nets in all, and its first iteration ended at 295 violations
against 1,281. Its memory did not fall: the router peaked at 41.3 GB in the
first iteration against 41.5 GB with 157 nets, and held 41.6 GB in the
second. The session was stopped there so that the records could land, and
its fourth iteration was not reached. The memory grows with the workers of
the fourth iteration, not with the number of nets, so the routing session
now runs on 4 threads, which this pass has not tried.

DRT-1231 did not come in the three iterations that ran, where release
1.1's session met it in its third. That shows no more than this one
database, and the stage has yet to route in one complete session.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (build of ``closure-fifth``)
     - ``sync-lock-first``
   * - Synthesized cells, area with the macros (um2)
     - 116,396, 39,006.8
     - 124,474, 39,865.9
   * - Placement: cells, utilization, setup at SS on estimates (ps)
     - 112,226, 49.7%, -127.9
     - 119,913, 50.8%, -130.9
   * - Tree stage: cells, utilization
     - 117,109, 50.9%
     - 125,287, 52.0%
   * - Global routing: cells, utilization, setup at SS and hold at FF (ps)
     - 119,208, 51.1%, 0.0, +9.0
     - 127,600, 52.2%, +0.02, +10.2
   * - Global route wire length (um), overflow
     - 1,183,242, 0
     - 1,273,986, 0
   * - Detailed routing: time, router peak, violations
     - 53 minutes, 38.2 GB, 0
     - 72 minutes, 39.3 GB, 0
   * - Routed, extracted: core_clk setup at SS, hold at FF (ps)
     - +16.84, -0.90
     - -1.19, +2.67
   * - After the ECO repair, before rerouting: setup at SS, hold at FF (ps)
     - +16.84, +5.20
     - +9.70, +5.89
   * - ECO nets rerouted
     - 60, in two sessions after DRT-1231
     - 157 in both stage runs, 72 with macro pins left out; no session
       complete
   * - ECO router peak
     - 39.6 GB
     - over 44 GB, stopped

The figures before the ECO come from the flow's own stage reports and
sessions, not from ``signoff``.

What failed or went unchecked
-----------------------------

* The pass has no final database, so none of the layout targets of the
  specification or of release 1.1 was measured on release 1.2: timing at
  sign-off, the lane spreads, the receive pin slacks, the forwarded clock
  offsets, the core_clk tree, utilization, power and IR drop.
* No ``signoff run`` ran on the layout, so the rtl check has not yet shown
  that it proves the running disparity without the ``[[retimed]]`` entry.
* The transmit bank read path that the incremental global route moved was
  mended by a second repair, not at its cause. Why the incremental route
  moved it by 21.6 ps was not traced.
* The search for nets to route again for their pin access reads only each
  pin's preferred access point. With macro pins left out it ran two
  iterations of one routing session on the full design.
* Both misses stand in ``signoff/pending`` as project rows.
* The ECO routing session on 4 threads has not run. Whether it stays within
  the machine's memory, and how long it takes, is open.
