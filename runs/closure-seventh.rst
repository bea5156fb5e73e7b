Run closure-seventh: release 1.2 rebuilt from an empty folder and signed off
============================================================================

The closing run of release 1.2. The build folder of run ``closure-sixth``
was gone on a new machine, so ``make final`` rebuilt the layout of release
1.2's frozen RTL, commit ``f1c9d01``, from synthesis in an empty folder, with
the flow scripts and constraints of ``closure-sixth``. ``make signoff
JOBS=8 SIGNOFF_FLAGS=--record`` on commit ``69edaa1`` then kept every stage
by the content hash of its inputs, built the GDS and the views, and ran the
own checks and ``signoff run``. Since the sign-off of ``closure-sixth`` on
commit ``16f57ff``, the commits change documents, run records, the recorded
figures, ``signoff/pending`` and the hand-off views, which are those that
``closure-sixth`` built. The picture shows the final database.

An earlier rebuild of the same flow, whose folder was lost before its
closing run ended, served to find where the rtl failure of
``closure-sixth`` entered. Its stages gave the same figures as those below.

.. image:: closure-seventh.png
   :width: 350
   :alt: Final ilkn_bridge of run closure-seventh: transmit banks north, receive banks south, logic band between, M7 bands shown as blockages

Cause and fix
-------------

Run ``closure-sixth`` failed the rtl check with 6,403 registers whose next
states differed from the RTL, while it ran beside the own checks. To find
the stage that brought the difference, the check ran on the databases of
the earlier rebuild as they were written, each through a copy of the sign-off
configuration outside the repository whose ``odb`` named that database,
with its own output folder and 4 to 6 workers. Each passed every item of
the comparison. The only failure each reported was the pending row
``ilkn_bridge:rtl``, with nothing under it::

   database                     stage after which it was written        time
   2_floorplan.odb              synthesis and floorplan, no scan        1,457 s
   6_2_forward.odb              scan, placement, tree, repair, clocks   1,516 s
   6_3_grt.odb                  global routing and its repair           1,427 s
   6_5_eco.unrouted.odb         the ECO's repair, before its reroute    1,640 s

   FAIL  rtl          7 of 8 items passed
           fail pending/*: nothing fails under the pending row ilkn_bridge:rtl: remove the row
           note: not a full proof: 7 of 72568 compare points rest on 20000 random cycles (tx_lanes[0].tx.quarter_ones_q[16], ...)

Detailed routing and the ECO's reroute change no connection, and the final
stage adds only fill and decap cells, so no stage of the flow changes the
logic that the check compares. The pending row was taken out before the
closing run.

Every stage repeated run ``closure-sixth`` exactly. Synthesis gave 124,630
cells, placement -139.5 ps of setup at SS on the estimates, global routing
2,101 hold buffers at placement, then 229 buffers for slew, 55 for setup and
57 for hold, and detailed routing the same counts of violations by
iteration. The ECO inserted the same 17 hold buffers and rerouted the same
69 nets, and the final picture equals that of ``closure-sixth`` pixel for
pixel::

   [INFO DRT-0199]   Number of violations = 30952.
   [INFO DRT-0199]   Number of violations = 2722.
   [INFO DRT-0199]   Number of violations = 1325.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:14:18, elapsed time = 00:59:26, memory = 35094.30 (MB), peak = 39258.85 (MB)

   ECO route: 18 routed nets routed again for their pin access, 69 nets to route
   [INFO DRT-0267] cpu time = 03:57:43, elapsed time = 01:03:06, memory = 39223.47 (MB), peak = 41441.49 (MB)
   ECO route: 0 nets unrouted, 0 routing violations, 0 nets with antenna violations

   ECO: after the ECO, max at slow
   core_clk                                9.87
   ECO: after the ECO, min at fast
   core_clk                                5.69
   rx_clk_a                                5.70

Both routers took about half the time and half the processor time of
``closure-sixth``, where detailed routing took 1 hour 54 minutes at 14 hours
3 minutes of processor time and the ECO's router 2 hours 2 minutes at 7
hours 42 minutes. The cause was not traced. In this run the routers had the
machine to themselves. In the earlier rebuild they shared it with the rtl
check on 4 workers, and took 59 minutes and 1 hour 9 minutes.

Sign-off
--------

``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` took 1 hour 3 minutes, and
its largest single process peaked at 16.4 GB. ``signoff run -j 8 --record``,
which it runs beside the own checks, passed every check, and the own checks
all passed (``own checks: PASS``)::

   PASS  electrical   13 of 13 items passed, 491 s
   PASS  slack        42 of 42 items passed, 496 s
   PASS  ir           2 of 2 items passed, 2476 s
   PASS  mutants      2 of 2 items passed, 2531 s
   PASS  drc          3 of 3 items passed, 2606 s
   PASS  rtl          7 of 7 items passed, 3204 s
           note: not a full proof: 7 of 72568 compare points rest on 20000 random cycles (tx_lanes[0].tx.quarter_ones_q[16], ...)
   SIGNOFF PASS ilkn_bridge: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 21 figures that the run wrote to ``runs/signoff.csv`` equal those that
run ``closure-sixth`` wrote, so the file did not change. The views of this
build equal the committed ones in ``handoff/``. While the run went on, the
flow guide and the run records were edited in the checkout. No flow stage
takes them as an input.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``closure-sixth``
     - ``closure-seventh``
   * - Flow from synthesis to the end of detailed routing
     - 3 hours 26 minutes
     - 1 hour 52 minutes
   * - Detailed routing: router time, peak, violations
     - 114 minutes, 39.5 GB, 0
     - 59 minutes, 39.3 GB, 0
   * - ECO stage: time, router time and peak on 4 threads
     - 10,708 s, 2 hours 2 minutes, 41.4 GB
     - 5,351 s, 1 hour 3 minutes, 41.4 GB
   * - Flow from synthesis to the final database
     - 
     - 3 hours 24 minutes
   * - Synthesized cells, area with the macros (um2)
     - 124,630, 39,875.3
     - 124,630, 39,875.3
   * - Final: standard cells, cell area (um2), utilization, SLVT share
     - 127,639, 20,079.8, 52.21%, 2.25%
     - 127,639, 20,079.8, 52.21%, 2.25%
   * - func setup, SS, TT and FF (ps)
     - +9.9, +20.4, +24.7
     - +9.9, +20.4, +24.7
   * - func hold, SS, TT and FF (ps)
     - +24.7, +19.4, +5.7
     - +24.7, +19.4, +5.7
   * - shift setup, SS, TT and FF (ps)
     - +620.7, +704.6, +750.3
     - +620.7, +704.6, +750.3
   * - shift hold, SS, TT and FF (ps)
     - +21.4, +18.2, +5.7
     - +21.4, +18.2, +5.7
   * - Worst receive and transmit spread (ps)
     - 11.2 (lane 0, SS), 9.8 (lane 0, SS)
     - 11.2 (lane 0, SS), 9.8 (lane 0, SS)
   * - Transmit data against the tx_clk falling edge, SS (ps)
     - 
     - 15.4 before to 8.2 after
   * - Receive pins, worst setup and hold at SS, TT and FF (ps)
     - +128.3 and +132.4 at SS
     - +128.3 and +132.4 at SS, +141.2 and +134.6 at TT, +147.8 and +134.4 at FF
   * - core_clk insertion and skew at SS and FF (ps)
     - 317.3 and 61.7, 222.3 and 46.9
     - 317.3 and 61.7, 222.3 and 46.9
   * - Power on the workload and clock power (estimates)
     - 235.0 and 23.7 mW
     - 235.0 and 23.7 mW
   * - Static IR drop, worst rail (estimate)
     - 2.31%, 16.2 mV
     - 2.31%, 16.2 mV
   * - Wire length (um)
     - 1,033,823
     - 1,033,823
   * - Mutants, all and in control logic
     - 
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 
     - 98.8%, 98.7%
   * - ``signoff run``
     - 27 passed, failed rtl and rebuilt
     - 29 passed, SIGNOFF PASS

The slack, power, IR drop, wire, mutant and coverage figures come from
``signoff run``, the cells and utilization from ``make area-report``, the
spreads and the transmit data from ``make lane-skew``
(``closure-seventh-lane-skew.rst``), the pins from ``make receive-pins`` and
the tree from ``make clock-report``, all on the final database. The other
figures come from the flow's stage logs. The empty cells of run
``closure-sixth`` were not read from its reports.

What failed or went unchecked
-----------------------------

* No check failed. ``signoff run --release -j 12`` on this build, alone on
  the machine after the closing run, ended SIGNOFF PASS with 30 checks
  (rtl 2,269 s, record 23 of 23).
* ``signoff/pending`` keeps one row of the project's own, the ECO routing
  case, which does not reproduce DRT-1231 on its window of
  release 1.1's routed database and runs outside CI.
* The rtl check's failure in run ``closure-sixth`` was not traced. It
  passed here beside the own checks and on four databases of the earlier
  rebuild, so the failure does not come from a stage of the flow, but what
  made it fail is not known.
* Why both routers took about half their time of run ``closure-sixth`` was
  not traced.
* The flow's own shift reports on the ECO database read the same chain
  inputs short of hold as in run ``closure-sixth`` (-4.9 ps at FF, -1.0 ps
  at SS), where ``signoff`` reads every shift hold path at +5.7 ps or more.
* Every figure of the macros' paths, power and clock pins rests on their
  typical-only timing model and abstract views, so it is an estimate.
