Release 1.1
===========

Release 1.1 of ``ilkn_bridge`` is commit ``2a20b71``. Its layout and
views are those that the closing run ``closure-fifth`` built and signed off
with ``make signoff`` from a clean checkout of commit ``b412845``. The
commits between the two change only documents and run records.

Release 1.1 builds the receive capture and the forwarded clocks at their
cause. The RTL and the bench are those of release 1.0. Each lane's capture
flops stand in a column beside its pins with a short clock path from their
group's ``rx_clk`` pin, the receive lanes carry 3 delay cells a bit sized by
their setup and hold slacks, and the forwarded clock delay is set after the
last step that changes the output flops. The ECO stage's lane session only
checks them, and it took nothing out.

``signoff run signoff/ilkn_bridge.toml --release -j 8`` ran on the closing
run's build, in a checkout of ``b412845`` with its recorded
``runs/signoff.csv``, alone on the machine. Its report marks the run as a
release run::

   PASS  rtl          7 of 7 items passed, 4257 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ilkn_bridge: 30 passed; not applicable: frozen, antenna, levels, faults

A first release run, at ``-j 6`` beside the closing run, failed the rtl
check. It found 7,089 registers whose next states differ from the RTL, with
637 registers of the RTL and 403 of the netlist left without a partner. The
same check passed on the same build and RTL in the closing run, in the
attempt before it and in the release run above. The cause was not traced.
It lies in the command's register matching, which the project does not
audit.

What is signed off
------------------

Every check of the ``signoff`` command passes in the modes ``func`` and
``shift`` at SS, TT and FF, inside the frozen outline of 257.256 by 333.18
um, and every check of the project's own passes. ``signoff/pending`` is
empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Standard cells
     - 119,915
     - 119,240
   * - Receive delay cells
     - 1,087
     - 384
   * - Buffers behind the capture flops
     - 66
     - 258
   * - Receive pin setup and hold, worst over SS, TT and FF (ps)
     - setup +81.6 at TT and +114.1 at FF, where they were the worst func
       paths; SS and hold not read from its reports
     - +130.0 and +129.2, both at SS
   * - Worst receive spread (ps)
     - 41.2
     - 12.6
   * - Worst transmit spread (ps)
     - 19.0
     - 12.2
   * - Transmit data against the tx_clk falling edge, SS (ps)
     - 31.6 before to 6.0 after
     - 12.1 before to 9.2 after
   * - core_clk insertion and skew at SS (ps)
     - 324.6 and 71.8
     - 317.1 and 65.3
   * - Worst setup slack, SS (ps)
     - +14.7
     - +12.4
   * - Worst hold slack, FF (ps)
     - +4.9
     - +4.5
   * - Power on the workload and clock power (estimates)
     - 233.0 and 24.2 mW
     - 232.1 and 23.6 mW
   * - Static IR drop, worst rail (estimate)
     - 2.40%
     - 2.45%

``runs/closure-fifth.rst`` gives every figure by corner and mode, with the
run that measured it.

Views
-----

You build every view from a clean checkout with ``make views`` and the GDS
with ``make gds``. Both rebuild the flow first. The small views are also
committed under ``handoff/``, and ``signoff run`` compares them with each
build. The files of the closing run's build have these SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``6_final.gds``
     - ``5f6a2f831635ecfb70dcfc11910807554ec711f40ad7c79315a0e7480cb9657a``
   * - ``ilkn_bridge.v``
     - ``00e532673f743b8ec120a03aaa751bb967af628d76b4452c3c4e6177f8885a37``
   * - ``ilkn_bridge.pwr.v``
     - ``2ea84a9a5523c3c3c6e09d894a705e9b2dde3eae1d910b6576baf1afbefd3efd``
   * - ``ilkn_bridge.spef``
     - ``8372810f5e8232e70e09cc3c4377b306079a8a5637b3126d7a882bee71d70a11``
   * - ``ilkn_bridge.lef``
     - ``1092cde68ce04be0fb394b9b9ac49ed0ca293c134197de3ee63c5a7fafdb7df8``
   * - ``ilkn_bridge_SS.lib``
     - ``2523782c820cbd51fba15167087ece367f9de60cc609fb41cb0e591bd2082caa``
   * - ``ilkn_bridge_FF.lib``
     - ``ad32f652242a504c62ff8917d5dd9618e79f3a2567f86ae273c2f97ae4be839f``
   * - ``ilkn_bridge.func.sdc``
     - ``4133f1e1c94fe40f34880f3ff7511a752bce4c00c20e965592cee282bfff09a4``
   * - ``ilkn_bridge.shift.sdc``
     - ``e9e6a976ef710089f60e16d7214a0c4396c3749987f12f025533438a908eab09``

Rebuilding a release
--------------------

To rebuild release 1.1, check out its commit, link ``build/`` to an empty
folder and run ``make signoff``. To rebuild release 1.0, do the same from
commit ``dd3bd9f``. From an empty folder the flow of release 1.1 takes
about three hours on 8 threads, with the ECO stage's router at about 40 GB,
and the checks about one hour more.

Misses and known weaknesses
---------------------------

No target is missed. These figures moved backwards against release 1.0,
each still within its limit:

* setup slack by 2.3 to 2.7 ps at every corner, and hold slack at FF by
  0.4 ps;
* the IR drop by 0.05 points;
* the flow time, by about an hour, nearly all in the ECO stage, whose
  reroute loads every routed net and ran twice after DRT-1231;
* the router's peak memory, 39.6 GB in the ECO stage against 38.5 GB.

These weaknesses remain, with more in the flow guide's section Known
weaknesses:

* The clock skew figure of the ``signoff`` clocks check rose from 63.3 to
  97.7 ps, since the capture columns lead their receive groups. The 128
  capture flops are listed as registers clocked apart for pin timing.
* The receive pin slacks at TT come from a timing session written for the
  closing run's record, not from a make target.
* The rtl check of ``signoff run`` failed once on this build, as the top of
  this note says, and passed in three other runs.
* The ECO stage leaves its unrouted database behind when its routing
  session fails, and its retry after DRT-1231 does not guard a pin whose
  net is missing.
* The transmit link RAM reads and their refill logic are unreachable under
  the credit rules, and ``tx_queue`` and ``rx_queue`` carry two copies of
  one queue scheme.
* Bring-up on an idle link can hold a false word lock until the
  five-metaframe timeout.
* The SRAM macros have a typical-only timing model and abstract views, so
  every figure of their paths, their power and their clock pins is an
  estimate.
