Run capture-second: the receive lanes sized for the routed wires
================================================================

The second full pass of the receive capture work, on commit ``3e2d6a1``, on
8 threads. It kept the placed database and the tree stage of run
``capture-first`` and ran every stage from the repair after the tree to the
views again. Its one change is the sizing of the receive lanes: each round
legalizes its new delay cells before timing them, and a lane takes a cell
only while its setup slack exceeds its hold slack by the cell's delay and 20
ps more, the shift that the routed wires of run ``capture-first`` showed.

.. image:: capture-second.png
   :width: 350
   :alt: Routed ilkn_bridge of run capture-second: transmit banks north, receive banks south, logic band between

Cause and fix
-------------

In run ``capture-first`` five lanes took a fourth delay cell a bit. The
sizing loop read them balanced before legalization. The legalized cells
and the routed wires then cost lane 1 34.3 ps of setup and gave its hold
13.0 ps, so it read 98.7 ps of setup at SS against 148.3 ps of hold. Here every lane took
3 cells::

   receive lane 1: 3 delay cells a bit, setup slack 146.5 ps, hold slack 119.9 ps over SS and FF
   receive lane 4: 3 delay cells a bit, setup slack 134.2 ps, hold slack 136.7 ps over SS and FF

On the routed database with its extracted wires, one corner a session, the
receive pins now read:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``capture-first``
     - ``capture-second``
   * - Worst setup at SS (ps)
     - 98.7 (lane 1)
     - 130.0 (lane 4)
   * - Worst hold at SS (ps)
     - 137.8
     - 129.2
   * - Worst setup at FF (ps)
     - 135.9
     - 148.8
   * - Worst hold at FF (ps)
     - 139.0
     - 132.1
   * - Worst shift hold at FF (ps)
     - 37.4
     - 32.0

Stages
------

Global routing found no overflow. Detailed routing ended with 0 violations
in 53 minutes. The stage was killed once by the memory guard, when another
job took memory beside it, and ran again from its start. The ECO stage's
lane session took nothing out::

   forwarded clocks: tx_clk_a has 6 delay cells of 19.3 ps, setup slack 12.4 ps, hold slack 29.4 ps; 0 to take out, which leaves about 12.4 and 29.4 ps
   forwarded clocks: tx_clk_b has 6 delay cells of 19.3 ps, setup slack 14.5 ps, hold slack 28.5 ps; 0 to take out, which leaves about 14.5 and 28.5 ps
   receive lanes: lane 1 spreads 11.9 ps at SS, median -22.3 ps

The ECO stage rerouted 65 nets, and its reroute did not converge in its six
rounds::

   ECO: round 6 left 2 routing violations and 3 corner markers, 3 nets to route again
   ECO: after 6 rounds, 3 nets still lie in corner spacing markers or violations
   ECO: 0 routing violations against other than the routing session's blockages

The stage passes when the router's own violations lie only against the
routing session's blockages, so it saved the database. The rule checker's
last round still named metal spacing, end-of-line and corner spacing markers
on M1 and M3 of three nets near x 100 um, y 105 to 125 um. The ECO took 30
minutes, against 12 in run ``capture-first``, which rerouted in 2 rounds.

Figures
-------

Each figure is from this run's final database. The lane and clock figures
come from ``make lane-skew`` and ``make clock-report`` on the extracted
wires, the cells from ``make area-report`` and ``make receive-cells``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``closure-fourth``)
     - ``capture-second``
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
   * - Worst receive spread, SS and FF (ps)
     - 41.2
     - 12.6 (lane 1, SS)
   * - Worst transmit spread, SS and FF (ps)
     - 19.0
     - 12.2 (lane 5, SS)
   * - Transmit data against the ``tx_clk`` falling edge at SS (ps)
     - 31.6 before to 6.0 after
     - 12.1 before to 9.2 after
   * - Transmit data against the ``tx_clk`` falling edge at FF (ps)
     - 10.9 before to 5.6 after
     - 1.3 before to 8.5 after
   * - core_clk insertion and skew at SS (ps)
     - 324.6 and 71.8
     - 317.9 and 66.2
   * - core_clk insertion and skew at FF (ps)
     - 231.6 and 58.0
     - 226.8 and 53.7
   * - Stage reports after the ECO, func setup at SS and FF (ps)
     - 
     - +12.4 and +23.5
   * - Stage reports after the ECO, func and shift hold at FF (ps)
     - 
     - +5.1 and +5.1
   * - Detailed routing, time and peak
     - 58 minutes, 38.5 GB
     - 53 minutes, 39.1 GB

The flow took about 1 hour 55 minutes from the floorplan to the final
database on 8 threads, counted stage by stage, with synthesis kept.

Sign-off routing: a miss
------------------------

``signoff run signoff/ilkn_bridge.toml --only drc,routing,antenna -j 6`` on
this build failed the routing check on three corner spacing markers, all
between nets that the ECO stage rerouted and their neighbours, in the area
where its six rounds did not converge::

   FAIL  routing      4 of 6 items passed, 1492 s
   fail rules/Corner_Spacing/M2: 1 in .../signoff/drc/routing/violations.txt: _095483_ and net8576 at 101.405 100.647 um
   fail rules/Corner_Spacing/M3: 2 in .../signoff/drc/routing/violations.txt: _095461_ and net10047 at 102.231 113.502 um, net10047 and net8576 at 107.199 97.566 um

The DRC deck found one of them in the GDS, and the other three DRC items
passed::

   FAIL  drc          3 of 4 items passed, 1756 s
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (102.23, 113.50) in ilkn_bridge; stock blocks have none

``_095483_`` already lay in a corner spacing marker in the ECO's second
round. The ECO stage saves its database when the router's own violations lie
only against the routing session's blockages, and it does not fail on the
rule checker's markers that remain after its last round, so the miss reached
sign-off. The fix belongs in the ECO stage: a marker that outlasts the rounds
should fail the stage, and a marker that returns round after round needs its
nets routed together with their neighbours, without the blockage that keeps
them apart. This pass cannot be signed off until then.

Sign-off timing
---------------

``signoff run signoff/ilkn_bridge.toml --only timing -j 4`` on this build
passed all eight timing checks, the clocks check with the capture flops
listed apart among them, and the constrained check with no hold exception
on the receive pins::

   PASS  slack        42 of 42 items passed, 393 s
   PASS  clocks       16 of 16 items passed, 978 s
   PASS  constrained  19 of 19 items passed, 978 s
   figures: period_ns=0.889 setup_slack_ns=0.012419 hold_slack_ns=0.00514 timed_endpoints=97527 exceptions=20 excepted_endpoints=1726 max_delays_ns=0.889 multicycles=-1

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF (ps)
     - Hold SS, TT, FF (ps)
   * - func
     - +12.4, +19.2, +23.5
     - +28.5, +19.2, +5.1
   * - shift
     - +615.9, +701.5, +748.1
     - +32.4, +19.2, +5.1

In its reports the worst receive setup path, ``rx_lanes[3].capture.capture_q[2]_reg``,
has 131.5 ps at SS, 143.8 ps at TT and 149.7 ps at FF. The reports list only
the worst paths of each group, so the receive pins' hold at TT was not read
there.

What was not checked
--------------------

This run is not a closing run. It ran no ``make signoff`` and only the
timing, routing and DRC checks of ``signoff run``, so no figure of power,
IR drop, the bench, LVS or the record comes from it.
