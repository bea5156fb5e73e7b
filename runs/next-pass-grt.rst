Run next-pass-grt: the fifth tree and early tie repair, to global routing
=========================================================================

A layout pass on the branch ``next-pass`` (commits ``380261b`` to
``3fdfba9``), taken from synthesis through global routing on 6 threads and
judged there. It is not in ``main`` and was not routed in detail. Every
figure rests on placement or global-route estimates and on the
typical-only macro models, so all of them are estimates.

Changes
-------

* The clock tree stage builds the tree of run ``cts-fifth``. The gate split
  and the branch split are flow files, ``flow/clock_gate_split.tcl`` and
  ``flow/clock_branch_split.tcl``, and inputs of the stage.
* Clock pin mending halves a net whose loads are mostly slow, so that the
  copy carries half the load, upsizes a slow ``ICGx4`` gate to ``ICGx5``,
  and the stage mends until a round changes nothing. The saved tree of run
  ``cts-fifth`` had 21 gate copies at up to 55.6 ps on one ``BUFx16f``,
  which the stage had seen and moved whole to a single copy. The new tree
  reads no clock pin over 50 ps at SS, in the stage and in a new session::

     clock_slews: 23825 clock pins, 0 above 50.0 ps on 0 nets

* Tie fanout repair runs in global placement, after scan replacement and
  ahead of the placer, so each tie cell is placed beside its load.
* The flow runs on 6 threads on the branch. Since ``flow/config.tcl`` is an
  input of every stage, every stage ran again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``closure-second``
     - This pass
   * - core_clk insertion and skew, tree stage, SS (ps)
     - 445.7, 109.7
     - 340.3, 63.6
   * - core_clk insertion and skew, tree stage, FF (ps)
     - 298.5, 72.9
     - 242.6, 51.7
   * - core_clk insertion and skew, global route, SS (ps)
     - 468.5, 116.7
     - 361.0, 71.0
   * - core_clk insertion and skew, global route, FF (ps)
     - 316.0, 78.3
     - 259.0, 57.3
   * - Worst lane spread, receive and transmit, global route, SS (ps)
     - 25.6, 41.3
     - 13.9, 59.4
   * - Setup and hold, func at SS, global route (ps)
     - -0.1, +4.0
     - -17.4, +2.6
   * - Hold, shift at FF, global route (ps)
     - -6.0
     - -35.3
   * - Global route overflow
     - 0
     - 0
   * - Hold buffers, tree repair to global route
     - 4,258
     - 3,696
   * - Cells at global route, taps left out
     - 121,120
     - 119,251
   * - Tree cells of core_clk
     - 2,464 buffers, 335 gates
     - 1,017 buffers, 1,321 gates

The global-route estimates read the tree of run ``closure-second`` 54 ps
above its extracted insertion, so 361.0 ps may come in under 350 ps once
extracted. That has not been measured.

What failed or went unchecked
-----------------------------

* Transmit lane 4 spreads 59.4 ps at SS, against 50. After the scan chains
  were ordered by clock leaf, the QN pin of its bit 0 flop drives a scan
  input 42 um away, so its clock-to-output is 115 ps and its port setup
  -17.4 ps. A buffer on that scan input beside the flop, or scan neighbours
  kept close to the output flops, would mend it.
* Shift hold at FF fails on all 128 receive capture flops (-35.3 ps). The
  faster tree moves the shift port reference, the mean scan clock arrival,
  63 ps earlier, and the shift hold repair leaves the receive lanes to the
  functional repair.
* The ECO stage's tie repair still replaces every tie cell when each one
  already drives a single load, which would reroute about 229 nets, so the
  call needs a guard.
* Detailed routing, the ECO stage, sign-off and the equivalence of the split
  netlist were not run.
