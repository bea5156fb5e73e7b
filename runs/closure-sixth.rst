Run closure-sixth: release 1.2's RTL laid out again from synthesis
==================================================================

A pass of the flow on release 1.2's frozen RTL, commit ``f1c9d01``, from
synthesis in an empty build folder, on 8 threads, in the working checkout.
The RTL adds two changes to that of run ``sync-lock-first``: the receive
reserve resets to 73 blocks, and each transmit lane sends all ones in the
first diagnostic word after a reset or a CONTROL write, without clearing
the running CRC32 of a metaframe that the write leaves in place. The flow
scripts are those of run ``sync-lock-first``. The pass reached the ECO stage's routing
session, which was stopped in its first iteration, so it has no final
database and no sign-off run. The picture shows its routed database, before the ECO.

.. image:: closure-sixth.png
   :width: 350
   :alt: Routed ilkn_bridge of run closure-sixth before the ECO: transmit banks north, receive banks south, logic band between, M7 bands shown as blockages

Cause and fix
-------------

A first pass on commit ``4b14da4`` was stopped as its detailed routing
started, because the bench's restart sweep then found that a CONTROL write
on the load cycle of a diagnostic word left no all-ones word. The fix,
commit ``f1c9d01``, keeps the all-ones field when the restart falls on that
cycle. It changes only ``tx_lane``, so this pass started again from
synthesis in a new empty folder. The stopped pass gave 124,280 synthesized
cells and reached global routing at +0.03 ps of setup at SS and +10.1 ps of
hold at FF, with no overflow.

Synthesis gave 124,630 cells and 39,875.3 um2 with the macros, against
124,474 and 39,865.9 in run ``sync-lock-first``. Placement stood at 50.8%
with -139.5 ps of setup at SS on the placement estimates, and the tree stage
at 52.0%.

Global routing first read -50.65 ps of setup at SS and -13.35 ps of hold.
Its repair inserted 229 buffers for 154 slew and one capacitance violation,
55 buffers and 20 resizes for setup and 57 hold buffers, and after the
incremental route setup stood at +0.06 ps with no overflow. One shift mode
path misses hold at SS on the global routes, the chain input
``scan_in[4]`` to ``align.row_word_q[21]_reg/SI``::

   align.row_word_q[21]_reg/SI (SDFHx1_ASAP7_75t_L)  463.17  452.95  -10.23 (VIOLATED)

Its capture flop sits behind a clock gate at the end of the align branch,
102 ps after the mean ``scan_clk`` arrival that the port's delay is taken
from. The ECO stage asks the scan input ports for 15 ps more hold in its
functional repair, which covers this path there. Two slew misses remain on
the global routes (``place12207/A`` at 389.4 ps and ``place10210/A`` at
342.2 ps against 320), which the ECO stage's design repair sees.

Detailed routing ended with no violation, after 1 hour 54 minutes in the
router and 7,678 s for the stage, at a router peak of 39.5 GB. Pin access
took 11.5 minutes, the first iteration 42 minutes and the second 51, against
72 minutes for the whole of detailed routing in run ``sync-lock-first``. The
cause of the longer time was not traced: the router's log shows no warning
but ten nets of 101 to 127 pins, and the first iteration ended at 30,952
violations, a count that the earlier run's record does not give::

   [INFO DRT-0199]   Number of violations = 30952.
   [INFO DRT-0199]   Number of violations = 2722.
   [INFO DRT-0199]   Number of violations = 1325.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:03:18, elapsed time = 01:54:18, memory = 34551.17 (MB), peak = 39501.61 (MB)

The ECO stage's repair session read the routed wires, extracted, with
setup met at both corners and hold short by 0.17 ps at FF on ``rx_clk_b``::

   ECO: routed, max at slow
   core_clk                               11.63
   rx_clk_a                              128.23
   rx_clk_b                              133.48
   ECO: routed, min at fast
   core_clk                                5.37
   rx_clk_a                                0.55
   rx_clk_b                               -0.17

The forwarded clocks needed no change (``tx_clk_a`` setup 13.9 ps and hold
29.3 ps, ``tx_clk_b`` 18.9 and 24.7 ps). The routing session on 4 threads,
which run ``sync-lock-first`` never completed, took 51 nets, ran pin access
and reached 20.7 GB 5.5 minutes into its first iteration. It was then stopped
by hand, so that a clean-clone run of ``make ci`` could finish beside it
before the session ended, and the pass has no ECO database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sync-lock-first`` (``fcce724``)
     - ``closure-sixth`` (``f1c9d01``)
   * - Synthesized cells, area with the macros (um2)
     - 124,474, 39,865.9
     - 124,630, 39,875.3
   * - Placement: cells, utilization, setup at SS on estimates (ps)
     - 119,913, 50.8%, -130.9
     - 120,051, 50.8%, -139.5
   * - Tree stage: cells, utilization
     - 125,287, 52.0%
     - 125,158, 52.0%
   * - Global routing: cells, utilization, setup at SS and hold at FF (ps)
     - 127,600, 52.2%, +0.02, +10.2
     - 127,613, 52.2%, +0.06, +10.1
   * - Global route wire length (um), overflow
     - 1,273,986, 0
     - 1,281,844, 0
   * - Detailed routing: router time, peak, violations
     - 72 minutes (stage), 39.3 GB, 0
     - 114 minutes (128 for the stage), 39.5 GB, 0
   * - Routed, extracted: core_clk setup at SS, hold at FF (ps)
     - -1.19, +2.67
     - +11.63, +5.37 (``rx_clk_b`` -0.17)

The figures come from the flow's own stage reports and logs, not from
``signoff``.

What failed or went unchecked
-----------------------------

* The pass has no final database, so none of the layout targets was measured
  on release 1.2: timing at sign-off, the lane spreads, the receive pin
  slacks, the core_clk tree, utilization, power and IR drop. No ``signoff
  run`` ran on the layout, so the rtl check has not yet run without the
  ``[[retimed]]`` entry.
* The ECO stage's routing session on 4 threads has not run to its end, so
  whether it fits in memory is still open (``signoff/pending``).
* The shift mode hold miss on ``scan_in[4]`` at the global routes is left to
  the ECO stage's functional repair with its 15 ps on the scan inputs. That
  it closes the miss in shift mode has not been shown on this pass.
* Why detailed routing took 128 minutes against 72 was not traced.
