Run closure-sixth: release 1.2's RTL laid out again from synthesis
==================================================================

A pass of the flow on release 1.2's frozen RTL, commit ``f1c9d01``, from
synthesis in an empty build folder, on 8 threads, in the working checkout.
The RTL adds two changes to that of run ``sync-lock-first``: the receive
reserve resets to 73 blocks, and each transmit lane sends all ones in the
first diagnostic word after a reset or a CONTROL write, without clearing
the running CRC32 of a metaframe that the write leaves in place. The flow
scripts are those of run ``sync-lock-first``. The pass ran from synthesis
to detailed routing in one session, and in the next ``make signoff JOBS=8
SIGNOFF_FLAGS=--record`` on commit ``16f57ff`` kept those stages by the
content hash of their inputs, ran the ECO stage to its end, built the final
database, the GDS and the views, and ran the own checks and ``signoff
run``. The commits between ``f1c9d01`` and ``16f57ff`` change the bench
and documents only. The picture shows the final database.

.. image:: closure-sixth.png
   :width: 350
   :alt: Final ilkn_bridge of run closure-sixth: transmit banks north, receive banks south, logic band between, M7 bands shown as blockages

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
29.3 ps, ``tx_clk_b`` 18.9 and 24.7 ps). The repair inserted 17 hold
buffers for 27 endpoints and found no setup violation. It left 51 nets on
moved, resized or new cells, and the routing session routed 18 more again
for their pin access, 69 in all.

The routing session ran on 4 threads alone on the machine and ended with no
violation, unrouted net or antenna violation. Pin access took 33 minutes
and the router 2 hours 2 minutes, at a peak of 41.4 GB, and at least 6.5 GB
of the machine's memory stayed free throughout::

   [INFO DRT-0199]   Number of violations = 320.
   [INFO DRT-0199]   Number of violations = 80.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:41:35, elapsed time = 02:02:31, memory = 39017.96 (MB), peak = 41427.57 (MB)
   ECO route: 0 nets unrouted, 0 routing violations, 0 nets with antenna violations

The router's memory rose from 5.8 GB to 20.6 GB in the first tenth of its
first iteration and stayed between 38 and 41 GB from the second tenth on,
as in the first iterations of detailed routing. A trial of the same session
on 8 threads with glibc held to two malloc arenas (``MALLOC_ARENA_MAX=2``)
was stopped in pin access, which took it about four times the processor
time of the 4-thread session, so the flow keeps 4 threads and the default
allocator. The ECO stage took 10,708 s in all.

The ECO stage's timing on the rerouted, extracted wires::

   ECO: after the ECO, max at slow
   core_clk                                9.87
   ECO: after the ECO, min at slow
   core_clk                               29.62
   ECO: after the ECO, min at fast
   core_clk                                5.69
   rx_clk_a                                5.70
   rx_clk_b                                5.74

The flow's own shift mode reports on the ECO database read hold misses on
two chain inputs, ``rx_lanes[0].capture.entry_q[168]_reg/SI`` at -4.88 ps
at FF and ``rx_lanes[3].decode.gearbox_bits_q[34]_reg/SI`` at -1.05 ps at
SS. The timing check of ``signoff`` starts both paths at the ports
``scan_in[6]`` and ``scan_in[3]`` and reads them at +28.0 and +21.4 ps at
SS, and its worst shift hold at FF is +5.7 ps, on a functional path. The
flow's reports leave ``scan_en`` free and take the port delays from
``constraints/shift.sdc`` alone, so they read these chain inputs more
pessimistically than sign-off. The path from ``scan_in[4]`` that missed by
10.23 ps on the global routes is not among the worst shift paths of the
ECO database in either.

Sign-off
--------

``signoff run -j 8 --record``, which ``make signoff`` runs beside the own
checks, failed two checks and passed the other 27. The own checks all
passed (``own checks: PASS``)::

   FAIL  rebuilt      0 of 5 items passed, 1 s
   PASS  electrical   13 of 13 items passed, 1467 s
   PASS  slack        42 of 42 items passed, 1482 s
   PASS  ir           2 of 2 items passed, 3686 s
   PASS  drc          3 of 3 items passed, 4386 s
   FAIL  rtl          4 of 6 items passed, 5808 s
           fail registers: 6403 of 22810 registers' next states differ from the RTL: frame_kind, burst.beat_count[0], burst.beat_count[1], burst.beat_count[2], burst.carry_valid and 6398 more
           fail macros: 62 of 2516 macro inputs differ from the RTL: tx_banks.bank[7].ram.macro/addr_in[1], ...
           note: 373 registers of the RTL have no partner: registers.response_entries[59], ...
           note: 148 registers of the final netlist have no partner: rx_lanes[0].capture.write_count_q[0], ...
   SIGNOFF FAIL ilkn_bridge (not signed off): 27 passed; failed: rtl, rebuilt; not applicable: frozen, antenna, levels, faults, record

The rebuilt check found the committed hand-off views to be release 1.1's.
``make handoff`` then copied this build's five views into ``handoff/``, and
``signoff run --only rebuilt`` in its own output folder passed 5 of 5.

The rtl check's failure was not traced. It resembles the failed first
release run of release 1.1, which also ran beside other work and left
registers without a partner (``runs/release-1.1.rst``). Among the
registers without a partner here are the write counters of
``rx_capture``, whose RTL is unchanged since release 1.1, where the same
check passed. This was also the first rtl check without the
``[[retimed]]`` entry, and the failing registers named first lie in the
burst former, not in the transmit lanes. Whether the check passes when it
runs alone has not been tried.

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
   * - Global routing: cells, utilization, setup at SS and hold at FF (ps)
     - 127,600, 52.2%, +0.02, +10.2
     - 127,613, 52.2%, +0.06, +10.1
   * - Detailed routing: router time, peak, violations
     - 72 minutes (stage), 39.3 GB, 0
     - 114 minutes (128 for the stage), 39.5 GB, 0
   * - ECO stage: nets rerouted, router time and peak
     - stopped for memory
     - 69, 2 hours 2 minutes on 4 threads, 41.4 GB
   * - Final: standard cells, cell area (um2), utilization, SLVT share
     - 
     - 127,639, 20,079.8, 52.21%, 2.25%
   * - func setup, SS, TT and FF (ps)
     - 
     - +9.9, +20.4, +24.7
   * - func hold, SS, TT and FF (ps)
     - 
     - +24.7, +19.4, +5.7
   * - shift setup, SS, TT and FF (ps)
     - 
     - +620.7, +704.6, +750.3
   * - shift hold, SS, TT and FF (ps)
     - 
     - +21.4, +18.2, +5.7
   * - Worst receive and transmit spread (ps)
     - 
     - 11.2 (lane 0, SS), 9.8 (lane 0, SS)
   * - Receive pins, worst setup and hold at SS (ps)
     - 
     - +128.3, +132.4
   * - core_clk insertion and skew at SS and FF (ps)
     - 
     - 317.3 and 61.7, 222.3 and 46.9
   * - Power on the workload and clock power (estimates)
     - 
     - 235.0 and 23.7 mW
   * - Static IR drop, worst rail (estimate)
     - 
     - 2.31%, 16.2 mV
   * - Wire length (um)
     - 
     - 1,033,823

The slack, power, IR drop and wire figures come from ``signoff run``, the
cells and utilization from ``make area-report``, the spreads from ``make
lane-skew``, the pins from ``make receive-pins`` and the tree from ``make
clock-report``, all on the final database. The other figures come from the
flow's stage reports and logs. Release 1.1's figures (run
``closure-fifth``) were +12.4 ps setup at SS, +4.5 ps hold at FF, 12.6 and
12.2 ps of spread, 232.1 mW and 2.45%.

What failed or went unchecked
-----------------------------

* ``signoff run`` ended SIGNOFF FAIL on the rtl and rebuilt checks. The
  rebuilt check passes with the views now in ``handoff/``. The rtl check's
  cause is open, and the check was not run again alone.
* No closing run on the copied hand-off views and no release run have been
  made, so release 1.2 is not signed off.
* The flow's own shift reports and ``signoff`` disagree on the chain inputs
  from the scan ports, as described above. The flow does not repair shift
  hold on the routed wires.
* Why detailed routing took 128 minutes against 72 in run
  ``sync-lock-first`` was not traced.
* Every figure of the macros' paths, power and clock pins rests on their
  typical-only timing model and abstract views, so it is an estimate.
