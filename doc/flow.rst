Sangamon-ILKN flow and checks
=============================

This document tells you how the layout of ``ilkn_bridge`` is built and
checked, which checks the project adds to the ``signoff`` command, and what
is known to be weak. The README gives the results.

Make targets
------------

Each flow stage writes one database to ``build/flow`` and reruns only when
the content of its inputs changes. Make ``build/`` a link to a folder under
``/var/cache`` on a work machine, so that long runs survive a new checkout.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make synth``, ``floorplan``, ``pdn``, ``scan``, ``global_place``,
       ``place``
     - synthesis, the frozen outline with macros, pins and keep-outs, the
       supply grid, scan replacement, placement with scan stitching by
       location, and detailed placement
   * - ``make cts``, ``cts_repair``, ``shift_hold``, ``forward_clocks``
     - the core clock tree with the macro and transmit lane branches, the
       receive trees built by hand with the capture columns beside the pins,
       and the clock pin mending; the reorder of the scan chains by clock
       leaf, the scan hop buffers, the sizing of the receive lanes' delay
       cells and the repair after the tree; hold repair in shift mode; the
       forwarded clocks' delay cells, set at SS alone
   * - ``make global_route``, ``detail_route``
     - global routing with the hold, slew, clock pin and setup repairs, and
       detailed routing
   * - ``make eco``
     - the last repair, on the extracted wires of the routed database: the
       lanes' delay cells, clock pin mending, slew, setup and hold, with
       only the changed nets rerouted
   * - ``make final``
     - fill, and the final database with its netlist, DEF and SPEF
   * - ``make gds``, ``make views``
     - the GDS, and the hand-off netlists, abstract, SPEF, Liberty at SS and
       FF, and the stand-alone constraints of both modes
   * - ``make handoff``
     - copies the abstract, the two Liberty models and the stand-alone
       constraints into ``handoff/``, which ``signoff`` compares with each
       build
   * - ``make receive-cells``
     - counts the receive delay cells and the buffers behind the capture
       flops in the final database, or in ``RECEIVE_CELLS_DB``
   * - ``make flow-image``, ``make final-image``
     - the layout pictures of the placed and the routed design
   * - ``make bench``, ``make mutants``, ``make coverage``
     - the testbench, the mutant check and the coverage run through
       ``signoff``
   * - ``make model``
     - the two Murphi protocol models (outside CI, about 6 minutes)
   * - ``make pytest``
     - the reference model's tests
   * - ``make ci``
     - the checks that CI runs on every landing
   * - ``make signoff``
     - rebuilds everything to GDS and the views, then runs ``signoff run``
       and, beside it, the project's own checks and their failing cases one
       by one, logged in ``build/flow/own_checks.log``; it fails if either
       fails
   * - ``make own-checks``
     - the project's own checks and their failing cases alone

Detailed routing peaks at about 40 GB on 8 threads, so run nothing else large
beside it on a 48 GB machine. In run ``closure-fourth`` the flow took 1 hour
50 minutes from synthesis to the final database on 8 threads, 58 minutes of
it in detailed routing (38.5 GB at its peak) and 14 minutes in the ECO stage.
Detailed routing took 2 hours 46 minutes in run ``closure-first``, when
other jobs shared the machine.

The ECO stage
-------------

``make eco`` is the last repair of the flow. It reads the routed database,
extracts it in a session of its own and reads the SPEF into the slow and the
fast corner one by one, since a SPEF read once into a session of both
corners left the fast corner's hold 1.5 ps off sign-off's.

The stage then checks the two forwarded clocks. A session of the slow
corner alone reads each lane group's worst setup and hold slack at its
output pins and the delay of one delay cell behind the forwarding inverter,
and the stage takes out the cells next to the inverter that would bring the
two slacks closer. The forwarded clock stage sets these cells at SS after
the last repair of the output flops, so this should find nothing to do. In
run ``closure-fourth``, when the tree stage still set them before the scan
hop buffers, ``tx_clk_b`` read +36.4 ps of setup and -0.2 ps of hold, and
one cell came out. The stage never adds a cell.

The same session checks the receive bits. For each lane it takes the median
over the 16 bits of the bit's lag, the delay from its pin to the capture
flop's D less the delay of its ``rx_clk`` from the pin to that flop's clock
pin, which ``make lane-skew`` measures with the same procedure. It takes
whole delay cells out of a bit that lags the median by more than one of its
own cells, never below three cells. A trimmed bit still arrives no earlier
than the median, so its hold stays above the lane's worst. In run
``closure-fourth`` the legalizer had scattered the nine delay cells of lane
2 bit 9, which lagged by 39.1 ps and spread the lane 52.6 ps against its 50
ps budget.

Next it repairs tie fanout if a tie cell drives more than one pin (global
placement already gives each tie load its own tie cell), mends clock pins
over 50 ps at SS, and repairs slew, setup, and hold at FF with a 5 ps
margin. The scan input ports ask for 15 ps more hold in this session, since
shift times them from the mean ``scan_clk`` arrival and read them up to 7.3
ps worse than func, and nothing after the shift hold stage repairs shift.
New and resized cells are legalized with every other cell locked.

Only the nets whose cells moved or changed, or whose pins changed, are
routed again. The stage destroys their wires and routes them in a session
of its own on the whole database. The session first runs ``pin_access``,
which finds the access points of every connected pin, routed nets included,
and the detailed router then takes them as they are (``detailed_route
-no_pin_access``).

The router takes each routed net into every worker that its wire crosses,
with each pin that a wire end inside the worker meets, whether or not it
rips the net up, and stops with DRT-1231 when none of that pin's access
points lies inside the worker. Workers are made of whole global routing
cells. A wire that an earlier worker cut at its edge can end on a pin's
metal at that cell boundary, away from every access point, and a later
worker on the other side then fails. That happened on
``rx_queue_manager.head[254]_reg/SE`` in runs ``capture-third`` and
``closure-fifth``. So before global routing the session lists every routed
net whose wire ends on a pin at a cell boundary without the pin's preferred
access point on both sides, destroys its wire and routes it with the changed
nets. Only the preferred point can be read from the database, so a net can
be listed although another access point would have served. Macro pins are
left out. In run ``sync-lock-first`` the search found 101 nets, most of them
on SRAM data pins, and routing those again took the router past 44 GB. The session
writes every net that it routed to ``6_5_eco.rerouted``, and the stage
checks them all.

Global routing gives guides only to the nets without wires, and the
detailed router loads every routed net, keeps it for its first iterations
and judges the new wires against all of them. The router has no option to
route some nets alone among fixed neighbours. Marking the other nets'
wires FIXED would stop their rip-up, but they would still enter the workers
with their pins, so it would not avoid DRT-1231. The session therefore costs about as much as
the first iterations of a full detailed route. It fails on any routing
violation, unrouted net or antenna violation, and otherwise saves the
stage's database. When the session fails, the stage deletes
``6_5_eco.unrouted.odb`` and every output of its own, and stops with an
error that names ``6_5_eco.route.log``.

``flow/eco.sh`` runs the repair, the routing session and the checks as
three sessions one after the other, so that no session holds the design
beside the router, and runs the routing session on 4 threads. In run
``sync-lock-first`` the repair session still waited beside the routing
session with 4.2 GB, and the router, at 42.6 GB in its fourth iteration, was
killed for memory. Alone on 8 threads it then passed 44 GB in that
iteration, whose workers follow the guides, and was stopped again. On 4
threads, alone on the machine, it ran to its end in runs ``closure-sixth``
and ``closure-seventh`` in 2 hours 2 minutes and 1 hour 3 minutes, both at a
peak of 41.4 GB.

Once the routing session has ended and freed its memory, the router's rule
checker (``drt::check_drc``) looks at the boxes around the rerouted nets in
the saved database, four sessions side by side. It also reports markers
that ``signoff`` does not, such as end-of-line keep-out markers beside cell
pins, so the stage counts only its corner spacing markers that name a
rerouted net. Any such marker fails the stage and removes its database. On
the ECO database of run ``capture-second`` the check named the same three
corner markers as the ``signoff`` routing check.

Until run ``capture-third`` the stage routed the changed nets in a session
that held every other net as special wiring, which the router loads far
faster. The router does not judge corner spacing against special wiring.
That left 13 corner markers in run ``closure-second``, and in run
``capture-second`` its rounds of reroutes under routing blockages ended
with three markers, on which the ``signoff`` routing check failed. The
record of run ``capture-third`` lists four tries that kept that session
and failed.

Extraction rewrites the wire of every net in the database it runs in. A
database saved after it gave the DEF writer segments a few nanometres long,
which the GDS stream dropped, so every extraction of the stage runs in a
session of its own.

Checks of the project's own
---------------------------

``signoff`` does not measure every target of the specification, so the
project checks the rest with short scripts of its own. ``make signoff`` runs
each of them, and each has been seen to fail on a deliberately wrong input.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Failing cases
   * - Per-lane receive and transmit spread, 50 ps at SS and FF, written as
       the per-lane skew report for integration
     - ``make lane-skew`` (``flow/lane_skew.tcl``, ``scripts/lane_skew.py``)
     - ``make lane-skew-cases``: a capture flop moved far from its pin, a cut
       capture net, an open output
   * - Receive pin setup and hold, at least 100 ps at every ``rx_lane`` pin
       at SS, TT and FF in func
     - ``make receive-pins`` (``flow/receive_pins.tcl``,
       ``scripts/receive_pins.py``)
     - ``make receive-pins-case``: a pin missing, a slack below 100 ps, a line
       cut short, a corner missing or timed at another corner, a pin timed
       against the other group's clock, a timing on estimated wires, a
       session on a missing database, and a capture flop cut from its pin
   * - ``core_clk`` skew 80 ps and insertion 350 ps, SS and FF
     - ``make clock-report`` (``flow/clock_report.tcl``)
     - ``make clock-report-cases``: the placed database, which has no tree
   * - Routed utilization 53% and SLVT share 32%
     - ``make area-report`` (``flow/area_report.tcl``)
     - ``make area-report-cases``: every cell swapped to SLVT, every cell
       upsized
   * - Scan chains shift through the final netlist
     - ``make scan-shift`` (``scripts/scan_shift.py``)
     - ``make scan-shift-case``: swapped, cut and misordered chains
   * - The shift hold waiver on the ingress buffer's first entry holds
     - ``make scan-data-hold`` (``scripts/scan_data_hold.py``)
     - ``make scan-data-hold-case``: cells whose next state follows D with
       scan enable high, an inverted enable, an output that reads D, a cell
       without scan enable, a waived pin that is no D input, and others
   * - The hand-off constraints give the sign-off port slacks
     - ``make handoff-sdc-check`` (``scripts/handoff_sdc_check.py``)
     - ``make handoff-sdc-case``: one budget moved by 1 ps
   * - No control output unknown after reset (Icarus, four-state)
     - ``make xcheck`` (``scripts/xcheck.sh``)
     - ``make xcheck-case``: a design that is never reset
   * - Outline, floorplan, pins, macros, chains and layers of the placed
       design
     - ``make flow-ci`` (``scripts/check_floorplan.py``)
     - ``make flow-check-cases``

``make receive-pins`` times the final database on its SPEF in the
functional mode, in one session for each of SS, TT and FF, since two corners
in one session do not time as each does alone (see the section The ECO
stage). For each
of the 128 receive pins it reads the worst setup and hold path from the pin,
which must end at a capture flop of the pin's own lane and be checked against
its group's ``rx_clk``. It writes ``receive_pins.SS.raw``, ``.TT.raw`` and
``.FF.raw`` with their session logs, and the table ``receive_pins.rpt``, with
the worst bit of each lane at each corner and the worst pin of each corner.
The check fails unless all 128 pins were timed at every corner with at least
100 ps of setup and of hold. A corner without its timing, a corner timed on
wires estimated from placement, a line that does not read, a pin without a
path to its capture flop and a session that stops with an error fail it too.
The three sessions take about 2 minutes each on 2 threads (run
``receive-pins-first``).

The timings and the report go into the build folder, or into the folder that
``RECEIVE_PINS_OUT`` names. To time an earlier build without writing into it,
keep make from bringing its stages up to date, since any change to the
flow's scripts would rerun them there::

    make -o final receive-pins FLOW_BUILD=/path/to/build/flow RECEIVE_PINS_OUT=/path/to/folder

The constraints set no slew limit on clock paths, so no clock slew script is
needed; ``signoff`` holds clock pins to the kit's limit. A design of one flat
level has no flat-timing script to write.

RTL freeze
----------

The RTL is frozen at commit ``af5675f``, the last commit that changed a file
under ``rtl/``. The routed passes and the bench runs since then called for no
RTL change. The bench, the coverage runs and the mutants found no fault, and
every sign-off miss of runs ``route-first`` to ``route-third`` lies in the
layout, the constraints or the pairing of two merged registers. The outline
was frozen from the routed design of run ``route-third`` (see the
specification, section Floorplan).

Known weaknesses
----------------

* The forwarded clocks' delay comes in whole ``BUFx2`` cells of about 19 ps
  at SS, set on placement estimates. On the routed wires each group's setup
  and hold slacks can lie up to one cell apart, and the ECO stage can only
  take a cell out.
* The receive lanes' delay cells are placed at their input buffer and left
  to the legalizer. The ECO stage trimmed no bit in runs ``capture-first``,
  ``capture-second`` and ``closure-fifth``, but nothing places a chain in
  order beside its neighbours.
* The receive lanes are sized on legalized placement estimates, with a 20
  ps allowance for what the routed wires move, which comes from one run
  (``capture-first``). A lane is sized in whole cells on all 16 bits, so its
  setup and hold slacks can lie up to a cell apart.
* The capture columns take their clock about a clock gate and a trunk buffer
  ahead of the FIFO write registers, so the sign-off configuration lists the
  128 capture flops as registers clocked apart for pin timing, and hold
  repair buffers their paths into the FIFO words (``make receive-cells``).
* The flow repairs shift hold only in the shift hold stage, on placement
  estimates. Global routing and the ECO stage repair func alone, and the
  ECO's extra margin on the scan inputs stands in for shift there.
* The ECO stage reroutes its changed nets with every routed net loaded into
  the router, so even a few nets cost about as much time and memory as the
  first iteration of a full detailed route (see run ``capture-third``). The
  rule checker looks only at the boxes around the rerouted nets, while the
  router's own count covers the whole design. In runs ``capture-third`` and
  ``closure-fifth`` the first routing session stopped on DRT-1231 after
  about 35 minutes, and the stage took 82 minutes in all. In run
  ``closure-sixth`` the stage took 2 hours 58 minutes for 69 nets, of which
  the routing session on 4 threads took 2 hours 2 minutes and 33 minutes
  of pin access before it. In run ``closure-seventh`` the same 69 nets took
  89 minutes, of which the routing session took 1 hour 3 minutes, and the
  cause of the difference is not known.
* The routing session's search for nets that could meet DRT-1231 reads only
  each pin's preferred access point, assumes that a wire which the router
  ended inside a routing cell ends on an access point, and looks at cell
  pins only, neither at macro pins nor at ports. It has run on a small
  window of the release 1.1 database (``tests/cases/eco_route``) and, with
  macro pins still in, in the ECO stage of run ``sync-lock-first``, whose
  router ran out of memory. In runs ``closure-sixth`` and
  ``closure-seventh`` it routed 18 nets again for their pin access, and the
  session routed clean with no DRT-1231.
* Global routing repairs hold with both corners in one session on the
  estimated wires, where the align paths read 16 ps better than in a session
  of the fast corner alone; the ECO stage then repairs what is left.
* The global routes read the long data nets into the transmit banks up to 34
  ps better for hold than the extracted wires (run ``route-third``).
* The flow's own shift sessions resolve the port budgets with ``scan_en``
  held, so they place them on another register than sign-off does, 4.5 to
  7.0 ps apart. The shift hold repair asks the port paths for 15 ps more.
* The flow's shift mode stage reports leave ``scan_en`` free and take the
  port delays from ``constraints/shift.sdc`` alone. On the ECO database of
  run ``closure-sixth`` they read the chain inputs from ``scan_in[6]`` and
  ``scan_in[3]`` at -4.88 ps at FF and -1.05 ps at SS, where the timing
  check of ``signoff`` reads the same paths at +28.0 and +21.4 ps at SS and
  no shift hold under +5.7 ps at FF. Run ``closure-seventh`` gave the same
  figures in these reports. A miss in these reports therefore does
  not show a sign-off miss, and the reverse has not been measured.
* The transmit link RAM reads and their refill logic are unreachable under
  the credit rules, and ``tx_queue`` and ``rx_queue`` carry two copies of one
  queue scheme.
* The bring-up sweep and the bench's bringup run measure frame lock from
  STATUS reads about every 26 cycles, one ``rx_clk`` phase pair a sweep part,
  with the far die that ignores the stop bit at the nominal frequency alone.
