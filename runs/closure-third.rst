Run closure-third: the ECO stage checks its corners, and the closing run
======================================================================

The third pass of the closure work and its closing run. It changes only the
ECO stage and the extraction of the final stage, so the stages up to
detailed routing were taken from the build folder of run ``closure-first``,
matched by the content hash of their inputs, and none of them ran again.

The closing run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of commit ``32ce134``, with ``build/`` linked to a copy of run
``closure-first``'s build folder, on 8 threads. Four earlier attempts of the
same run stopped in the ECO stage, each on a commit between ``ec41a2e`` and
``7e90c10``, and each taught the stage one more step; they are described
below.

Cause
-----

Run ``closure-second`` left 13 corner spacing markers on M2 and M3 and one
``M2.S.6`` deck marker. Each lay between a net that the ECO stage had
rerouted and a neighbour that the routing session held as special wiring.
The router judges every other rule against held wiring, but it reported no
violation at these corners, so it does not judge corner spacing there.

The router's rule checker, ``drt::check_drc``, judges the whole database
with every net as an ordinary routed net. Run on the mended layout of run
``closure-second`` over the boxes around the 436 rerouted nets, it found
the same 13 corner markers as ``signoff``, naming the same 26 nets, in 96
seconds. Over the whole die it grew past 30 GB in under three minutes and
was stopped. It also reports markers that ``signoff`` does not, end-of-line
keep-out markers beside cell pins among them (105 in those boxes), so the
ECO stage acts only on its corner spacing markers that name a rerouted net.

Change
------

After each routing round, the ECO stage writes a copy of the spliced
database and checks the boxes around that round's nets in four sessions
side by side. The next round routes again each net that a corner marker
names, with every other net held and a routing blockage, 0.02 um larger
than the marker, over every marker found so far. The blockages exist only
in the routing session.

The attempts showed what each step was needed for.

.. list-table::
   :header-rows: 1

   * - Commit
     - Rule for the next round
     - Corner markers after each round
     - End
   * - ``ec41a2e``
     - both nets of each marker
     - 13, 11, 8
     - stopped by hand: each reroute met another held corner
   * - ``3ddf39a``
     - the rerouted net of each marker, under blockages
     - 13, 0, 1, 1
     - failed: the router ran into a blockage beside a pin
   * - ``2dfabc7``
     - as above, a blockage that the router runs into is dropped and both
       nets of its marker are routed
     - 13, 0, 3, 1, 1
     - stopped by hand: one net met a held corner in every round
   * - ``7e90c10``
     - as above, both nets of a marker that names a net marked before
     - 13, 0, 3, 1, 1, 0
     - failed on one spacing marker against a blockage
   * - ``32ce134``
     - as above, the final count leaves out violations against blockages
     - 13, 0, 3, 1, 1, 0
     - 0 violations

Rounds are repeatable at 8 threads: every attempt's first round gave the
same 6 violations and 13 markers.

ECO stage
---------

The repairs are those of run ``closure-second``: 137 ``TIEHIx1`` and 92
``TIELOx1`` ties, 6 slew buffers, and 96 hold buffers for 61 endpoints at FF
with a 5 ps margin. The routing rounds of the closing run::

   ECO: round 1 left 6 routing violations and 13 corner markers, 19 nets to route again
   ECO: round 2 left 3 routing violations and 0 corner markers, 6 nets to route again
   ECO: round 3 left 0 routing violations and 3 corner markers, 2 nets to route again
   ECO: round 4 left 0 routing violations and 1 corner markers, 2 nets to route again
   ECO: round 5 left 0 routing violations and 1 corner markers, 2 nets to route again
   ECO: round 6 left 1 routing violations and 0 corner markers, 2 nets to route again
   ECO: 440 nets rerouted in 6 rounds
   ECO: 0 routing violations against other than the routing session's blockages
   ECO: 0 nets unrouted, 0 routing violations, 0 nets with antenna violations

The last round's violation is a spacing marker between a rerouted net and
the blockage over an earlier marker. The rule checker found no corner marker
around that net, and the router judged every other rule there. The stage
took 1,705 s on 8 threads, where it took 1,066 s in run ``closure-second``.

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
   * - Nets rerouted
     - 
     - 440 in 6 rounds

Sign-off
--------

The closing run took 2 hours 4 minutes on 8 threads, from the ECO stage to
the verdict, with a peak of 14.1 GB in one process (``/usr/bin/time``). Its
verdict::

   PASS  routing      5 of 5 items passed, 2062 s
   PASS  drc          3 of 3 items passed, 2371 s
   PASS  lvs          7 of 7 items passed, 576 s
   PASS  slack        42 of 42 items passed, 520 s
   PASS  rtl          7 of 7 items passed, 3712 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ilkn_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the command passed, and no pending row of the command was
needed; the two rows of the ECO's corner markers were removed before the
run. The run was made with ``--record``, so the record check wrote the
run's figures into ``runs/signoff.csv`` and did not compare them. The
figures it replaced, those of run ``closure-second``, differ only in
rounding and in 37 um of wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``closure-second``
     - Run ``closure-third``
   * - Verdict
     - SIGNOFF FAIL (routing, drc, record)
     - SIGNOFF PASS
   * - Routing check markers
     - 225
     - 0
   * - Deck markers judged
     - 15
     - 0
   * - Worst setup, func at SS (ps)
     - +9.4
     - +9.4
   * - Worst hold, SS, TT and FF (ps)
     - +3.6, +16.5, +4.1
     - +3.6, +16.5, +4.1
   * - Static IR drop, worst rail
     - 1.99%
     - 1.99% (estimate)
   * - Power on the workload
     - 225.6 mW
     - 225.6 mW (estimate)
   * - Cells, utilization
     - 121,449, 51.42%
     - 121,449, 51.42%
   * - Wire length (um)
     - 966,436
     - 966,399

The project's own checks ran in the same ``make signoff``. All passed but
``make clock-report``, which reads the ``core_clk`` tree as before, 414.6
ps of insertion and 102.7 ps of skew at SS against 350 and 80, and passes
at FF (278.5 and 68.5 ps). The per-lane skew report is the same as that of
run ``closure-second``, and so are the XOFF table (worst 11 cycles), the
utilization and the Vt mix.

What failed or went unchecked
-----------------------------

* The ``core_clk`` tree misses its insertion and skew targets at SS, an own
  check; ``make signoff`` therefore ends with an error after the command's
  SIGNOFF PASS. Runs ``cts-fifth`` and ``next-pass-grt`` carry the next tree.
* The record check did not compare figures in this run, since ``--record``
  wrote them.
* The drc check ran the deck on 177 of the die's 884 windows, as the command
  chooses, and left out 65,909 markers in 14 rules that stock blocks break
  too.
* The rule checker of the ECO stage judges only the boxes around the nets of
  each round, and the stage acts only on its corner spacing markers.
* The earlier four attempts are not sign-off runs; only their ECO logs were
  read.
