Run clean-rebuild: make signoff from a clean checkout
=====================================================

This run shows that one command rebuilds every result from the committed
files. Commit ``be5ba20`` was cloned into an empty folder and
``make signoff SIGNOFF_FLAGS=--record`` ran there on 8 threads, from
synthesis to GDS and the views, then the project's own checks, their failing
cases and the whole ``signoff run``. Its flow is that of run ``route-third``,
since no flow file changed between ``cc45b57`` and ``be5ba20``.

Result
------

The rebuild gave the design of run ``route-third`` bit for bit. These files
are identical to those of run ``route-third``:

.. list-table::
   :header-rows: 1

   * - File
     - Compared
   * - ``1_synth.v``, ``6_final.v``, ``6_final.def``, ``6_final.gds``
     - whole file
   * - ``6_final.spef``
     - whole file but its date line
   * - ``scan_chains.order``, ``6_final.png``
     - whole file
   * - ``lane_skew.rst``, ``clock_tree.rpt``, ``area.rpt``
     - whole file

The layout picture is therefore that of run ``route-third``
(``route-third.png``). Detailed routing gave the same violation counts in
every iteration (31,399, 2,727, 1,402, 38, 8, 8 and none).

Time
----

``make signoff`` took 5 hours 9 minutes from start to the end of the
``signoff run`` (``/usr/bin/time``: 5:08:49 wall, 576% CPU, largest process
about 43.7 GB). The views were written 3 hours 38 minutes after the start.
The own checks and their cases took 18 minutes, and the ``signoff run`` 73
minutes, the rtl check the longest at 4,351 s. The stage times below are
those that the flow writes beside each database.

.. list-table::
   :header-rows: 1

   * - Part
     - This run
     - Run ``route-third``
   * - Synthesis to detailed placement
     - 681 s
     - 505 s (kept from run ``route-second``)
   * - Clock trees and repair
     - 571 s
     - 432 s (kept from run ``route-second``)
   * - Global routing
     - 1,080 s
     - 939 s
   * - Detailed routing
     - 10,201 s
     - 9,534 s
   * - Final, GDS, views and the stage timing reports, summed
     - 903 s
     - 712 s
   * - Own checks and their failing cases
     - about 18 minutes
     - about 17 minutes
   * - ``signoff run``
     - 73 minutes
     - about one hour

The stages ran slower than in run ``route-third``, by 7% in detailed
routing and up to 37% in global placement. A trial of global routing on 4
threads ran beside this run for about an hour in all, during global
placement, the clock trees and the first iteration of detailed routing, and
again, with a CI run, beside the own checks and the first 40 minutes of the
``signoff run``. Detailed routing peaked at about 43 GB, so nothing large
can run beside it on a 48 GB machine.

A fault in the make target
--------------------------

``make signoff`` ran its measurements as one target, ``physical-reports``,
whose prerequisites are the lane skew, clock tree and area reports. The clock
tree report fails at SS, and make then stopped before the area report, so
``make signoff`` did not measure utilization or the SLVT share. The target
now lists the three reports one by one (commit ``5031889``).
``make area-report`` ran by hand on this run's build folder: utilization
52.56% and SLVT 2.84%, both pass, the same as run ``route-third``::

   utilization                     52.56     53.0  pass
   SLVT share of cells              2.84     32.0  pass

Sign-off
--------

The run ended ``SIGNOFF OPEN``, with slack the only open check and no check
failed. The electrical and clocks checks, which failed in run
``route-third`` only on pending rows that have since been removed, now pass.
The figures that it wrote to ``runs/signoff.csv`` are those of run
``route-third`` to the last digit, so the file is unchanged. Lines from its
report, with the pending reasons after each hold line left out::

   PASS  electrical   13 of 13 items passed, 638 s
   OPEN  slack        38 of 42 items passed, 650 s
           fail hold/func/TT: -0.001265 ns (at least 0), ingress.buffer_data[192]_reg/QN to ingress.buffer_data[76]_reg/SI; 3 of 47336 endpoints miss, by 0.001959 ns in all
           fail hold/func/FF: -0.015705 ns (at least 0), ingress.request_data[54]_reg/QN to tx_banks.bank[2].ram.macro/wd_in[54]; 62 of 47336 endpoints miss, by 0.3078 ns in all
           fail hold/shift/TT: -0.001265 ns (at least 0), ingress.buffer_data[192]_reg/QN to ingress.buffer_data[76]_reg/SI; 3 of 47337 endpoints miss, by 0.001959 ns in all
           fail hold/shift/FF: -0.015705 ns (at least 0), ingress.request_data[54]_reg/QN to tx_banks.bank[2].ram.macro/wd_in[54]; 77 of 47337 endpoints miss, by 0.3231 ns in all
   PASS  clocks       16 of 16 items passed, 1581 s
   PASS  power        6 of 6 items passed, 1784 s
   PASS  ir           2 of 2 items passed, 2541 s
   PASS  drc          3 of 3 items passed, 2734 s
   PASS  rtl          7 of 7 items passed, 4351 s
   SIGNOFF OPEN ilkn_bridge (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The hold misses and their causes are those given in the record of run
``route-third``. ``make signoff`` exits with status 2, since the clock tree
report and the ``signoff run`` do not pass.

Own checks
----------

``make lane-skew`` passes every lane at SS and FF, with the widest receive
spread 22.8 ps and the widest transmit spread 36.0 ps. ``make clock-report``
fails at SS (insertion 415.2 ps against 350 ps, skew 85.2 ps against 80 ps)
and passes at FF (284.0 ps, 64.6 ps). ``make scan-shift`` shifts all eight
chains (22,362 flops, 3,573 shift cycles) and ``make xcheck`` passes. Every
failing case fails as it should: ``report-cases``, ``scan-shift-case``,
``xcheck-case`` and ``flow-check-cases`` (six of six).

What was not run
----------------

The eco stage is outside the chain and was not run. The mended
``make signoff`` target has not yet run in a whole rebuild. The layout
picture is not part of ``make signoff``; ``make final-image`` ran by hand
afterwards.
The lock check of ``signoff run`` found no locked limits beside the clean
folder and so compared nothing; the limits were compared by
``make bench`` in a CI run from a clean clone, made beside this run.
