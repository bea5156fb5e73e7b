Run closure-first: the frozen outline and hold at its causes
============================================================

The first pass of the closure work. It lays out the frozen outline and treats
each class of hold miss of run ``route-third`` at its cause, up to detailed
routing. It also brings a new ECO stage, tried apart from the chain, and the
stand-alone hand-off constraints. Every stage from the floorplan on ran again
on 8 threads, since the outline changed. The flow commit is ``5097d25``.

Changes and their causes
------------------------

* Outline. The floorplan no longer sizes the core from the netlist. It sets
  the frozen core of 252.936 by 328.86 um and die of 257.256 by 333.18 um
  (85,713 um2), which the specification derives in its section Floorplan.
  The floorplan check holds the outline, the 1.3 to 1 ratio and the die
  area, and fails on a square core (``make flow-check-cases``, 7 of 7)::

     Core 252.936 by 328.860 um, die 257.256 by 333.180 um (85712.6 um2)
     Bank channels: 29.79 um

* Scan inputs. In run ``route-third`` 21 ingress buffer flops missed hold on
  their scan input at FF. The chains were stitched by location before the
  tree, so a hop could run from a flop on one clock gate's branch to a flop
  on another whose leaf came 58 ps later, against a data path of 38 ps. The
  repair after the tree now reorders each chain by clock leaf first. Each
  chain keeps its flops and its clock, and its hop wire grows by about 60%::

     Scan chain 0 reordered by clock leaf: 3317 flops, hop wire 11204 um from 7068 um, 1725 hops to a later clock, at most 32.3 ps later

  On the placement estimates at FF this took the scan inputs under 0 ps from
  3,063 to 16 in a trial on the tree of run ``route-third``. The hold repair
  after the tree then found 1,558 endpoints and inserted 2,329 buffers, where
  run ``route-third`` had 11,122 and 11,644.

* Transmit bank data inputs. At FF the clock of bank 2 came 71.3 ps after
  that of the ``ingress.request_data`` flops that write it, against a data
  path of 108.5 ps and a check that needs 124 ps (50 ps macro hold, 8 ps
  uncertainty, 5 ps pessimism removed). This rests on the typical-only macro
  view, so it is an estimate. The macros hung on a ``BUFx8`` fed from the
  input of their nearest leaf, one level below the registers, behind the
  delay buffers that the tree builder put at the register root::

     200.8302 ^ ingress.request_data[54]_reg/CLK
     269.9832 ^ macro_12_clock_buffer/Y (BUFx8, 25.19 fF)
     272.1083 ^ tx_banks.bank[2].ram.macro/clk
     -15.7052 slack (VIOLATED)

  Each macro now hangs on a ``BUFx12f`` fed from two tree levels above its
  leaf. The global routes had also read these 39 paths 22 ps better than the
  extracted wires on average and up to 34 ps better, so no hold margin on the
  global routes would have served. On the worst path they gave one data net
  16.7 fF, where the extracted wires give 10.3 fF.

* Shift-mode port paths. Fourteen ``s_tx_tdata`` paths into the ingress
  buffer's first entry missed hold in shift by up to 1.8 ps. With
  ``scan_en`` at 1 the kit's scan flop loads its inverted scan input
  whatever D holds, but its hold arc on D has no scan enable condition. The
  shift constraints now waive the hold checks into the first entry's 128 D
  inputs; the second entry keeps every port's check. ``make
  scan-data-hold`` proves the waiver from the netlist and the Liberty, and
  fails on ten wrong inputs (``make scan-data-hold-case``, 10 of 10, run on
  the netlist of run ``route-third``). The fifteenth path,
  ``rx_credit_valid`` to ``egress.credit_in_valid_reg/D``, is real. A new
  stage repairs hold in shift, in a session of its own, since the shift
  constraints cannot be read over the functional ones::

     shift hold before: worst -6.97 ps, 218 endpoints under 10 ps, 72 under 0
     [INFO RSZ-0032] Inserted 284 hold buffers.
     shift hold after: worst 10.01 ps, 0 endpoints under 10 ps, 0 under 0

* Estimates against extracted wires. Global routing repairs hold a second
  time, on the global routes, after setup repair and the clock pin mending,
  with a 10 ps margin. In run ``route-third`` the global routes read the
  scan and queue manager paths at most 5.5 ps better than the extracted
  wires. It found 164 endpoints and inserted 224 buffers::

     final |       0 |     224 |            0 |    +0.0% |  10.110 |   0.000 | ingress.buffer_data[26]_reg/D

* Clock pins. The tree stage now mends clock pins above 50 ps at SS once the
  tree is built. Global routing found four more nets above 50 ps on its
  routes, up to 68.3 ps, and copied their leaves beside the far pins.

Three first tries of global routing stopped with EST-0104. A leaf resized on
the global routes, with no buffer inserted in the session, left the
estimator inconsistent, whether resized through odb or through
``replace_cell``, and routing the resized nets again moved the fault from
the estimate to ``repair_design``. Global routing now copies every slow leaf
and resizes none. The copy is made by ``insert_buffer`` below the leaf and
then moved up to the leaf's input net through odb.

Flow up to global routing
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage (one corner a session)
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
     - Utilization
   * - placement, both corners in one session
     - -127.2
     - -7.7
     - 112,040
     - 49.7%
   * - repair after the tree
     - +4.1
     - +8.6
     - 118,964
     - 51.2%
   * - shift hold repair
     - +4.1
     - +10.0
     - 119,248
     - 51.2%
   * - global routing
     - -0.1
     - -6.0
     - 121,120
     - 51.4%
   * - global routing of run ``route-third``
     - -11.6
     - -13.5
     - 138,979
     - 52.6%

Global routing ended without overflow (M2 33.8%, M3 28.8%, M6 19.0%). Its
worst hold paths at FF, in a session of the fast corner alone, are data
inputs of ``align.row_word_q``, at -6.0 ps, which the repair session with
both corners loaded read at +10.1 ps.

The shift reports of the flow show -25.6 ps at SS and -2.6 ps at FF after the
tree. Those are scan enable pins, which the flow's reports time because they
leave ``scan_en`` free; sign-off holds it at 1.

Detailed routing and sign-off
-----------------------------

Detailed routing took 9,958 s on 8 threads, with a peak of 40.7 GB
(``/usr/bin/time``): 30,681 violations after the first iteration, then
2,736, 1,376, and none at the end. A CI run of commit ``bf9146e`` from a
clean clone passed beside the checks below.

``signoff run`` ran on the routed layout with every check but rtl, gatesim,
design, coverage and mutants (``--only timing,layout,decks,structure,
crossings,equiv,size,bench,goals``), so its verdict is partial::

   OPEN  slack        40 of 42 items passed, 505 s
         fail hold/func/FF: -0.001096 ns (at least 0), align.deskew[7].word_q[1][5]_reg/QN to align.row_word_q[453]_reg/D; 11 of 47336 endpoints miss, by 0.004435 ns in all
   FAIL  electrical   7 of 13 items passed, 504 s
         fail slew/func/SS: 9 pins over; worst clocks.core_reset_sync.first_stage_reg/D 3.387 ns (at most 0.32), clocks.core_reset_sync.first_stage_reg/SETN 3.38 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed, 1092 s
   PASS  exceptions   3 of 3 items passed, 1092 s
   PASS  routing      5 of 5 items passed, 1493 s
   PASS  ir           2 of 2 items passed, 1582 s
   PASS  drc          3 of 3 items passed, 1619 s
   FAIL  goals        4 of 5 items passed, 0 s
         fail pending/die_area_um2: nothing fails under the pending row ilkn_bridge:goals:die_area_um2: remove the row
   SIGNOFF FAIL ilkn_bridge (not signed off): 19 passed; failed: electrical, goals; open: slack; not applicable: antenna; not run: lock, design, coverage, mutants, gatesim, rtl, frozen, rebuilt, levels, faults, record

The goals item fails only because the die now meets its goal of 85,720 um2
(85,712.6 um2), so its pending row was removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``route-third``
     - Run ``closure-first``
   * - Die (um2)
     - 86,385
     - 85,713
   * - Cells, taps left out
     - 138,979
     - 121,120
   * - Utilization
     - 52.56%
     - 51.40%
   * - Worst setup, func at SS (ps)
     - +5.9
     - +9.4
   * - Hold at FF
     - 62 endpoints, -15.7 ps
     - 11 endpoints, -1.1 ps
   * - Hold at TT
     - 3 endpoints, -1.3 ps
     - met, +10.0 ps
   * - Hold in shift at FF
     - 77 endpoints
     - 11 endpoints, -1.1 ps
   * - ``core_clk`` insertion and skew at SS (ps)
     - 415.2 and 85.2
     - 414.6 and 102.7
   * - Worst lane spread, receive and transmit, SS (ps)
     - 22.8 and 36.0
     - 25.4 and 39.7
   * - Electrical slew
     - met
     - 9 pins of one tie net over the limit
   * - Static IR drop, worst rail (estimate)
     - 2.24%
     - 1.99%
   * - Power on the workload (estimate)
     - 226.8 mW
     - 225.6 mW

Of the 11 hold misses at FF, 8 are data inputs of ``align.row_word_q`` from
``align.deskew[7]``, 2 are scan inputs in ``align``, and one is ``wd_in[32]``
of transmit bank 2 at -0.2 ps, an estimate. The repair on the global routes
ran with both corners loaded and read these paths at +10 ps. A session of
the fast corner alone read them at -6.0 ps on the same routes.

The new electrical miss is one ``TIEHIx1`` that drives 138 loads, the
receive link RAM's write mask and the D and SETN pins of the first stage of
``clocks.core_reset_sync``, over a long wire. The same net met the limit in
run ``route-third``. The flow has no tie fanout repair.

The project's own checks ran on this layout: the lane skew report, the
area report, the scan shift (8 chains, 22,362 flops), the shift hold proof,
the hand-off constraints check (120 slacks within 0.5 ps), the XOFF table
and the four-state check pass, and the clock report fails on the SS figures
above. Their failing cases ran after them and each failed as it should. The
hand-off constraints case itself first reported a miss: it expected the
changed budget to read exactly 1.000 ps worse, and the two slacks, each
printed to 0.001 ps, differed by 0.999 ps. It now accepts 1 ps within 0.002
ps, and passed 3 of 3 on this layout.

core_clk tree
-------------

The tree was not redesigned in this pass. Four trials of the tree builder's
options on the placement of run ``route-third``, and one that took its delay
buffers out, found no tree under 350 ps at SS. The table gives the clock report on the placement estimates at the
tree stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion SS (ps)
     - Skew late SS (ps)
     - Insertion FF (ps)
     - Result
   * - tree of run ``route-third``
     - 429.7
     - 66.6
     - 294.5
     - reference; routed it read 415.2 and 85.2
   * - ``ICGx4`` clock gates, macro clusters of 4 within 50 um
     - 420.9
     - 67.8
     - 292.6
     - 9 ps gained, the receive trees changed
   * - ``ICGx4``, clusters of 8 within 60 um
     - 419.3
     - 80.1
     - 284.9
     - skew misses, a clock gate at 122.8 ps slew
   * - clock gates moved to their registers, trunk repeater
     - 426.9
     - 68.1
     - 291.8
     - a clock gate at 76.0 ps slew
   * - the same with clusters of 4 within 50 um
     - 460.7
     - 92.7
     - 313.2
     - worse
   * - delay buffers removed, root buffer halfway along the trunk
     - 432.5
     - 139.6
     - 279.0
     - worse; the buffers had served as repeaters
   * - this pass, after the repair stage
     - 444.1
     - 109.6
     - 298.0
     - kept

The tree builder pads every clock gate branch up to its slowest one and then
pads the register root to match, with 104 ``BUFx16f`` delay buffers in all,
four of them on the latest path. Its ``-delay_buffer_derate`` option is not
read, and a second ``clock_tree_synthesis`` call in one session stops with
CTS-0065, so gated and ungated sinks cannot be built with options of their
own. The specification's section Clock trees gives the insertion budget per
level. The skew of this pass is wider than that of run ``route-third``, since
the macros, now fed two levels higher, are its earliest sinks
(``rx_queue_manager.rx_link.macro/rclk``).

ECO stage
---------

The ECO stage repairs on the extracted wires of the routed database and
reroutes only the nets of new, moved or resized cells. The detailed router
on the whole database keeps the wires of untouched nets, but its first
iteration builds a worker for every tile of the core, whatever the change.
The stage therefore writes the patched design as DEF and routes in a session
of its own (``flow/eco_route.tcl``) in which every other net is held as
special wiring, and then splices the new wires back. It was tried on copies
of the routed database of run ``route-third``, on 4 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets to route
     - Time
     - Peak memory
     - Result
   * - whole database, 7,068 nets (run ``route-second``)
     - 7,068
     - killed
     - 44 GB
     - 25 GB after a tenth of the first iteration
   * - whole database, 855 nets
     - 855
     - killed after 16 min
     - over 28.5 GB
     - 26 GB after a tenth of the first iteration
   * - whole database, guides of untouched nets cleared
     - 20
     - stopped
     - 20.9 GB
     - the same sweep of every tile
   * - held nets as special wiring, 10 hold buffers
     - 20
     - 110 s routing, 8 min in all
     - 4.8 GB
     - no violation, 20 nets spliced, hold at FF -17.97 to -12.54 ps
   * - held nets as special wiring, the whole repair
     - 855
     - stopped in the second iteration
     - 12.6 GB
     - 259 violations after the first iteration (8 min 59 s)

The stage is not in the chain. It has not run whole, and its splice has run
only in the trial script it was written from.

Hand-off constraints
--------------------

The views stage writes the constraints of both modes with every port budget
resolved at SS and FF. ``make handoff-sdc-check`` times them in a plain
OpenSTA session with the Liberty views, the hand-off netlist and the SPEF,
against the sign-off constraints on the same layout. On the layout of run
``route-third`` all 120 slacks agreed within 0.001 ps, and the check failed on
a copy with one budget moved by 1 ps.

What failed or went unchecked
-----------------------------

* Hold at FF on 11 endpoints, the slew of one tie net, and the ``core_clk``
  insertion and skew at SS miss, as above.
* The sign-off run left out rtl, gatesim, design, coverage and mutants. The
  RTL is unchanged since run ``route-third``, where rtl and gatesim passed,
  and CI ran design, bench, coverage and mutants on commit ``bf9146e``, but
  none of them ran on this layout.
* The ECO stage has not run whole, so no repair ran on the extracted wires.
* The flow's own shift sessions read the shift constraints with ``scan_en``
  held while the port budgets are resolved, so they place them on another
  register than sign-off does, 4.5 to 7.0 ps apart. The shift hold stage
  asks the port paths for 15 ps more to cover that.
