Run closure-fifth: the closing run of release 1.1
=================================================

The closing run of release 1.1. Its layout is the pass of run
``capture-second`` (commit ``3e2d6a1``) up to detailed routing, with the
ECO stage of run ``capture-third`` run again on that routed database from
commit ``1fd57df``. The closing run is ``make signoff JOBS=8`` from a clean
clone of commit ``b412845``, with ``build/`` linked to a copy of the build
folder of the attempt before it. Every flow stage, the GDS and the views
were matched by the content hash of their inputs and kept, and the own
checks and ``signoff run`` ran. The final database, the GDS and the views
were made by the attempts in the table below.

.. image:: closure-fifth.png
   :width: 350
   :alt: Routed ilkn_bridge of run closure-fifth: transmit banks north, receive banks south, logic band between

.. list-table::
   :header-rows: 1

   * - Commit
     - End
   * - ``1fd57df``
     - the ECO stage ran clean; ``signoff run`` failed its rebuilt check on
       all five hand-off views and was stopped
   * - ``250f0c8``
     - ``make signoff JOBS=8 SIGNOFF_FLAGS=--record``: every own check and
       every check of ``signoff run`` passed but routing and drc, which
       failed only because ``signoff/pending`` still held two rows under
       which nothing failed; the run wrote its figures into
       ``runs/signoff.csv``
   * - ``b412845``
     - ``signoff/pending`` emptied and the recorded figures committed; the
       closing run

Cause and fix
-------------

The committed hand-off views came from run ``capture-second``, whose ECO
reroute differs from this one. The abstract's routing blockages and the
constraints' reference arrivals (core_clk 281.85 ps there, 281.71 ps here)
moved with it, so the views had to be copied again with ``make handoff``.

The Liberty models also listed the timing groups of ``rst_n`` and, at SS,
``tx_clk_a`` in another order, so the rebuilt check compared a setup arc
against ``rx_clk_a`` with one against ``rx_clk_b``. ``write_timing_model``
does not keep that order from one build to the next. The views stage now
sorts each pin's timing groups by their related pin and timing type and
checks that their number is unchanged. Two builds of the final database of
this run, one in the working checkout and one in the closing run, then gave
identical files for all five views.

ECO stage
---------

The stage repaired 7 slew and 25 hold buffers on the extracted wires and
rerouted 60 nets among all routed nets, as in run ``capture-third``. The
first routing session stopped in its third iteration with DRT-1231 on the
same scan enable pin, and the second routed clean::

   ECO: the router found no access point on rx_queue_manager.head\[254\]_reg/SE, so net12948 is routed again too
   [INFO DRT-0199]   Number of violations = 147.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: checking 42 boxes around 60 nets in 4 sessions
   ECO: 0 corner spacing markers name a rerouted net
   eco: done in 4932 s

Its lane session read the forwarded clocks and the receive lanes on the
extracted wires at SS and took nothing out::

   forwarded clocks: tx_clk_a has 6 delay cells of 19.3 ps, setup slack 12.4 ps, hold slack 29.4 ps; 0 to take out, which leaves about 12.4 and 29.4 ps
   forwarded clocks: tx_clk_b has 6 delay cells of 19.3 ps, setup slack 14.5 ps, hold slack 28.5 ps; 0 to take out, which leaves about 14.5 and 28.5 ps
   receive lanes: lane 1 spreads 11.9 ps at SS, median -22.3 ps

Sign-off
--------

The closing run took 1 hour 14 minutes on 8 threads, with every flow stage
and view kept, at a peak of 17.0 GB in one process (``/usr/bin/time``). A
release run shared the machine with it for the whole hour. All 16 own checks
and failing cases of ``make signoff`` passed, and so did the command::

   lane_skew: PASS
   clock-report: PASS
   utilization                     51.08     53.0  pass
   SCAN SHIFT PASS: 8 chains, 22362 flops, 3573 shift cycles
   handoff_sdc_check: 120 passed, 0 failed
   XOFF LATENCY PASS: worst 11 of 20 core cycles over 40 events, FIGURE xoff_cycles 11 agrees
   own checks: PASS
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  slack        42 of 42 items passed, 777 s
   PASS  clocks       16 of 16 items passed, 1640 s
   PASS  constrained  19 of 19 items passed, 1640 s
   PASS  routing      5 of 5 items passed, 2666 s
   PASS  drc          3 of 3 items passed, 3158 s
   PASS  rtl          7 of 7 items passed, 4436 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ilkn_bridge: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the figures that the attempt from ``250f0c8``
wrote on the same build, and all 21 agreed. The routing check and the DRC
deck found no corner spacing marker, so both rows of run ``capture-second``
left ``signoff/pending``. The constrained check passed with no hold
exception on the receive pins, and the clocks check with the 128 capture
flops listed as registers clocked apart.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF (ps)
     - Hold SS, TT, FF (ps)
   * - func
     - +12.4, +19.2, +23.5
     - +28.5, +18.9, +4.5
   * - shift
     - +615.9, +701.5, +748.1
     - +32.2, +18.9, +4.5

Receive pins
------------

The receive pins were timed on the final database with its extracted wires
in the functional mode, in a timing session of each corner alone, with the
kit's SS, TT and FF Liberty. The worst slack over the 16 pins of each lane:

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - 0
     - 137.3
     - 129.7
     - 149.8
     - 132.0
     - 156.2
     - 132.2
   * - 1
     - 133.5
     - 129.2
     - 146.8
     - 131.8
     - 154.0
     - 132.1
   * - 2
     - 131.7
     - 131.8
     - 144.8
     - 134.6
     - 151.9
     - 134.8
   * - 3
     - 131.5
     - 139.0
     - 143.8
     - 141.9
     - 149.7
     - 141.5
   * - 4
     - 130.0
     - 142.8
     - 143.0
     - 144.5
     - 148.8
     - 143.6
   * - 5
     - 135.5
     - 138.0
     - 147.9
     - 139.6
     - 153.4
     - 139.1
   * - 6
     - 136.5
     - 135.1
     - 149.4
     - 136.6
     - 155.1
     - 136.1
   * - 7
     - 134.2
     - 134.8
     - 147.6
     - 136.3
     - 153.9
     - 135.9

Every pin has at least 100 ps of setup and of hold at every corner. At SS
the worst setup and hold slacks lie 0.8 ps apart.

Figures beside release 1.0
--------------------------

The power, IR drop, slack, clock skew and wire figures come from the
``signoff run`` of this closing run. The cells come from ``make area-report``
and ``make receive-cells``, the lane and tree figures from ``make
lane-skew`` and ``make clock-report`` on the extracted wires, and the stage
times from the stage logs of the build, whose placement and tree stages
date from run ``capture-first``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``closure-fourth``)
     - ``closure-fifth``
   * - Standard cells
     - 119,915
     - 119,240
   * - Receive delay cells
     - 1,087
     - 384
   * - Buffers behind the capture flops
     - 66
     - 258
   * - Utilization
     - 51.15%
     - 51.08%
   * - Wire length (um)
     - 973,251
     - 958,840
   * - Power on the workload (estimate)
     - 233.0 mW
     - 232.1 mW
   * - Clock power (estimate)
     - 24.2 mW
     - 23.6 mW
   * - Static IR drop, worst rail (estimate)
     - 2.40%, 16.8 mV
     - 2.45%, 17.1 mV
   * - func setup, SS, TT and FF (ps)
     - +14.7, +21.9, +25.9
     - +12.4, +19.2, +23.5
   * - func hold, SS, TT and FF (ps)
     - +6.2, +18.9, +4.9
     - +28.5, +18.9, +4.5
   * - shift setup, SS, TT and FF (ps)
     - +601.8, +692.9, +744.5
     - +615.9, +701.5, +748.1
   * - shift hold, SS, TT and FF (ps)
     - +33.9, +18.9, +4.9
     - +32.2, +18.9, +4.5
   * - Worst receive spread (ps)
     - 41.2 (SS)
     - 12.6 (lane 1, SS)
   * - Worst transmit spread (ps)
     - 19.0 (SS)
     - 12.2 (lane 5, SS)
   * - Transmit data against the tx_clk falling edge at SS (ps)
     - 31.6 before to 6.0 after
     - 12.1 before to 9.2 after
   * - Transmit data against the tx_clk falling edge at FF (ps)
     - 10.9 before to 5.6 after
     - 1.3 before to 8.5 after
   * - core_clk insertion and skew at SS (ps)
     - 324.6 and 71.8
     - 317.1 and 65.3
   * - core_clk insertion and skew at FF (ps)
     - 231.6 and 58.0
     - 225.9 and 52.7
   * - Clock skew figure of the signoff clocks check (ps)
     - 63.3
     - 97.7
   * - Detailed routing, time and router peak
     - 58 minutes, 38.5 GB
     - 53 minutes, 38.2 GB
   * - ECO stage, time and router peak
     - 14 minutes
     - 82 minutes, 39.6 GB
   * - Flow, synthesis to the final database, counted stage by stage
     - 1 hour 50 minutes
     - 2 hours 48 minutes

The receive capture took 703 delay cells out of the lanes and put 192 hold
buffers behind the capture flops, where the columns' early clock moves the
hold checks (finding J2 of the design review). The receive spread fell from
41.2 to 12.6 ps. The clock skew figure of the ``signoff`` clocks check,
which has no limit, rose from 63.3 to 97.7 ps. The capture columns lead the
rest of their receive groups by design, and this run did not split that
figure by clock.

Four figures moved backwards. Setup slack fell by 2.3 to 2.7 ps at every
corner and hold slack at FF by 0.4 ps, both still met. The IR drop rose by
0.05 points. The flow took about an hour longer, nearly all of it in the
ECO stage, whose reroute now loads every routed net and ran twice. Its
router peaked at 39.6 GB, 1.1 GB over release 1.0's detailed routing.

What failed or went unchecked
-----------------------------

* The first attempt stopped on the rebuilt check, as the table at the top
  says.
* A release run at ``-j 6`` beside the closing run failed the rtl check on
  7,089 registers, with 637 registers of the RTL and 403 of the netlist
  left without a partner. The same check passed in this closing run, in the
  attempt from ``250f0c8`` and in the release run that followed alone at
  ``-j 8``. The cause was not traced.
* The receive pin slacks above come from a timing session written for this
  record, with the flow's own procedures and the kit's TT Liberty, and not
  from a make target. ``signoff`` times the same pins in its slack and
  constraints checks, but its reports list only the worst paths of each
  group.
* The ECO stage's first routing session stopped on DRT-1231, as in run
  ``capture-third``, and the retry cost about 35 minutes of the stage's 82.
* Every figure of the macros' paths, power and clock pins rests on their
  typical-only timing model and abstract views, so it is an estimate.
