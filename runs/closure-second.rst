Run closure-second: the ECO stage in the chain, and the closing run
===================================================================

The second pass of the closure work and its closing run. It puts the ECO
stage into the chain as the last repair of the flow, on the routed database
of run ``closure-first``, and closes hold at FF in both modes and the slew of
the tie net there. The stages up to detailed routing have the same inputs as
in run ``closure-first``, so their databases were taken from that run's
build folder, matched by the content hash of their inputs, and none of them
ran again. The ECO stage and everything after it ran on 8 threads.

The closing run is ``make signoff`` from a clean clone of commit ``b59df6c``
with ``build/`` linked to a copy of run ``closure-first``'s build folder. It
ended SIGNOFF FAIL: the ECO stage had dropped the patches of the nets it
rerouted. Commit ``8ed65cb`` copies them, and a partial sign-off run of its
layout is recorded below; no whole run of that commit has been made.

Changes and their causes
------------------------

* Hold at FF. Run ``closure-first`` missed hold at FF on 11 endpoints by up
  to 1.1 ps, which global routing's repair, with both corners loaded, had
  read at +10 ps. On the routed database a session of the fast corner alone
  reads exactly sign-off's figures, and so does a session of both corners
  that reads the SPEF into each corner. Read once without a corner, the SPEF
  gave -2.59 ps on a transmit bank input where sign-off read -0.23 ps::

     align.row_word_q[453]_reg/D (SDFHx1_ASAP7_75t_L)  248.71  247.61   -1.10 (VIOLATED)

  The ECO stage reads the SPEF into each corner and repairs hold with a 5 ps
  margin::

     [INFO RSZ-0046] Found 61 endpoints with hold violations.
         0 |       0 |       0 |            0 |    +0.0% |  -1.096 |  -4.433 | align.row_word_q[453]_reg/D
     final |       0 |      96 |            0 |    +0.0% |   5.094 |   0.000 | align.row_word_q[458]_reg/D

* Tie fanout. Synthesis maps each constant to one tie cell, and the flow had
  no tie fanout repair, so one ``TIEHIx1`` drove 138 pins at 3.39 ns of
  slew. The ECO stage gives each tie load a tie cell of its own::

     [INFO RSZ-0042] Inserted 137 tie TIEHIx1_ASAP7_75t_L instances.
     [INFO RSZ-0042] Inserted 92 tie TIELOx1_ASAP7_75t_L instances.

  The repair belongs before placement, where it costs no rerouting. It stays
  in the ECO stage until the next pass that rebuilds the layout from the
  floorplan.

* Slew and setup. ``repair_design`` found 7 nets over the slew limit on the
  extracted wires and buffered them with 6 buffers. Setup had no violation.
  The clock pin mending found no clock pin over 50 ps.

ECO stage
---------

The stage rerouted 436 nets: the 433 nets of new and resized cells and of
changed connections, and 3 held nets that the first round's violations
named. The first round, of 20 router iterations, left 6 violations against
held wires, and the second ended with none::

   ECO: round 1 left 6 violations, which name 3 held nets
   ECO route: 0 routing violations
   ECO: 0 nets unrouted, 0 routing violations, 0 nets with antenna violations

It took 1,066 s on 8 threads. A trial of the same stage on a copy of the
routed database peaked at 10.3 GB (``/usr/bin/time``). The whole detailed
route of run ``closure-first`` took 9,958 s and 40.7 GB.

The stage times its work in a session of both corners with the repair
constraints, which leave the transmit lanes to the tree stage's delay cells.

.. list-table::
   :header-rows: 1

   * - Figure, ECO session
     - Routed (run ``closure-first``)
     - After the ECO
   * - Worst setup slack, core_clk at SS (ps)
     - +15.31
     - +15.33
   * - Worst hold slack, core_clk at FF (ps)
     - -1.10
     - +4.12
   * - Cells, taps left out
     - 121,120
     - 121,449
   * - Utilization
     - 51.40%
     - 51.42%

The first closing attempt
-------------------------

The first attempt of the closing run, on commit ``0f3d5ad``, extracted the
routed database in the ECO session itself and saved the database after it.
Extraction rewrites the wire of every net in the database it runs in: the
final DEF shrank from 3.09 to 1.13 million lines, its stacked vias stood one
after another, and its wires lost their patches. The GDS stream check,
which counted one via after each point, stopped on 300,809 ``VIA12`` in the
DEF against 370,648 in the GDS, and once it counted every via, the GDS
streamed. Its sign-off run then failed lvs on 22 wires that the GDS stream
had dropped, drc on 46,729 ``V1.M2.EN.2`` enclosures and 2,520
``M3.S.6`` corners, and routing on 37,083 ``Min_Area/M2`` markers, among
others. The slack and electrical checks of that run found nothing under the
pending rows of hold and slew, which were removed. The ECO stage now
extracts in sessions of its own and saves its database first.

Sign-off
--------

The closing run took 1 hour 54 minutes on 8 threads, from the ECO stage
to the verdict, with a peak of 15.8 GB in one process (``/usr/bin/time``).
Its verdict::

   FAIL  routing      4 of 10 items passed, 2083 s
         fail rules/Min_Area/M2: 180 in .../routing/violations.txt: _019051_ at 38.097 210.015 um, ...
   FAIL  drc          3 of 5 items passed, 2298 s
         fail rule/V1.M2.EN.2: 14 of 'enclosure of V1 by M2 on one side : 5nm' at (46.30, 148.04) in ilkn_bridge, ...
   PASS  rtl          7 of 7 items passed, 3632 s
   FAIL  record       16 of 21 items passed, 0 s
   SIGNOFF FAIL ilkn_bridge (not signed off): 26 passed; failed: routing, drc, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, slack, electrical, lvs, ir, equiv, gatesim, rtl,
mutants and coverage among them, and no pending row of the command was
needed.

Routing and drc failed on the nets that the ECO stage rerouted: 182 of the
197 nets that the routing check names are among them. The router's shapes
are copied back with the wire path iterator, which leaves out patches, so
the rerouted nets lost their minimum-area and via enclosure patches (225
markers, 180 of them ``Min_Area/M2``, and 15 deck markers). The router's
own count in the ECO session was 0. Commit ``8ed65cb`` reads each patch
from the raw wire data and copies it too.

The record check failed because ``runs/signoff.csv`` still held the figures
of run ``route-third``. It now holds this run's figures, taken from its
``report.json``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``closure-first``
     - Run ``closure-second``
   * - Worst setup, func at SS (ps)
     - +9.4
     - +9.4
   * - Hold, func at FF (ps)
     - -1.1, 11 endpoints
     - +4.1
   * - Hold, func at SS and TT (ps)
     - +3.6 and +10.0
     - +3.6 and +16.5
   * - Hold, shift at FF (ps)
     - -1.1, 11 endpoints
     - +4.1
   * - Electrical
     - 9 pins of one tie net over the slew limit
     - met
   * - Cells, taps left out
     - 121,120
     - 121,449
   * - Utilization
     - 51.40%
     - 51.42%
   * - Wire length (um)
     - not recorded
     - 966,436
   * - Static IR drop, worst rail (estimate)
     - 1.99%
     - 1.99%
   * - Power on the workload (estimate)
     - 225.6 mW
     - 225.6 mW
   * - ``core_clk`` insertion and skew at SS (ps)
     - 414.6 and 102.7
     - 414.6 and 102.7
   * - Worst lane spread, receive and transmit, SS (ps)
     - 25.4 and 39.7
     - 25.4 and 39.7

The project's own checks ran before the command: the lane skew report, the
area report, the scan shift (8 chains, 22,362 flops), the shift hold proof,
the hand-off constraints check (within 0.5 ps), the XOFF table (11 of 20
cycles) and the four-state check pass, and the clock report fails on the SS
figures above. Each failing case failed as it should, the new via count
case among them.

Patches copied
--------------

A partial sign-off run, ``--only routing,drc,lvs``, ran on the layout that
commit ``8ed65cb`` builds from the same routed database, in a build folder of
its own. Its ECO stage rerouted the same 436 nets in two rounds to 0
violations. The patches took the routing markers from 225 to 13 and the deck
markers from 15 to 1, and lvs passed::

   PASS  lvs          7 of 7 items passed, 210 s
   FAIL  routing      4 of 6 items passed, 1268 s
         fail rules/Corner_Spacing/M2: 8 in .../routing/violations.txt: _019503_ and _021206_ at 143.310 92.943 um, ...
         fail rules/Corner_Spacing/M3: 5 in .../routing/violations.txt: _013501_ and net18384 at 137.295 91.421 um, ...
   FAIL  drc          3 of 4 items passed, 1299 s
         fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (70.91, 230.37) in ilkn_bridge

The 13 corner markers lie between rerouted nets and their neighbours, which
the ECO router held as special wiring and judged clean. The router does not
check corner spacing against held shapes, so the ECO stage must free the
neighbours of every rerouted net and route them too. Both items stand in
``signoff/pending``.

What failed or went unchecked
-----------------------------

* The ``core_clk`` tree misses insertion and skew at SS (own check, ``make
  clock-report``), as in run ``closure-first``, since the tree was not
  rebuilt. Run ``cts-gate-split`` gives a fourth attempt on estimates.
* The tie fanout repair runs on the routed database, not before placement.
* The stages up to detailed routing were not run again in this run; their
  databases are those of run ``closure-first``.
* The closing run ended SIGNOFF FAIL on routing, drc and record. The fix of
  the first two has a partial sign-off run only, which still fails on 13
  corner markers and one deck marker, and no whole ``make signoff`` of
  commit ``8ed65cb`` or later has been made. The record check was not run
  again on the new ``runs/signoff.csv``.
