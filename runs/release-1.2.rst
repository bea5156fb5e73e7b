Release 1.2
===========

Release 1.2 of ``ilkn_bridge`` is commit ``69edaa1``. Its layout and
views are those that the closing run ``closure-seventh`` built from an empty
folder and signed off with ``make signoff`` on that commit. The commits after
it change only documents and run records. The RTL is frozen at commit
``f1c9d01``.

Release 1.2 is the first functional change on the released block:

* Each receive lane takes word lock from the sync word, compared at every
  bit offset in both polarities, instead of from 64 valid headers, which
  idle lanes also show at false offsets. At the default metaframe of 2,048
  blocks a lane is frame-locked within 4.0 metaframes and ``link_up`` rises
  within 5.0 from any offset, against up to 49 and 50 in release 1.1.
* The receive reserve resets to 73 blocks, derived at one-beat bursts with
  the far die's transmit pipeline and burst former (specification, Receive
  reserve). At 60 a far die that obeys the stop bit could overrun the
  receive pool.
* The first diagnostic word after a reset or a CONTROL write carries all
  ones, and a CONTROL write that keeps the framing in place keeps its
  metaframe's CRC32.
* The transmit lanes register their word's ones count, so the rtl check
  needs no ``[[retimed]]`` entry for the running disparity.

What is signed off
------------------

Every check of the ``signoff`` command passes in the modes ``func`` and
``shift`` at SS, TT and FF, inside the frozen outline of 257.256 by 333.18
um, and every check of the project's own passes. ``signoff/pending`` holds
one row of the project's own, the ECO routing case described below.

``signoff run signoff/ilkn_bridge.toml --release -j 12 --out
build/signoff/release`` ran on the closing run's build after the closing run
had ended, alone on the machine, in the same checkout. Its report marks the
run as a release run::

   PASS  rtl          7 of 7 items passed, 2269 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ilkn_bridge: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Standard cells
     - 119,240
     - 127,639
   * - Synthesized cells
     - 116,396
     - 124,630
   * - Receive pin setup and hold, worst over SS, TT and FF (ps)
     - +130.0 and +129.2, both at SS
     - +128.3 and +132.4, both at SS
   * - Worst receive spread (ps)
     - 12.6
     - 11.2
   * - Worst transmit spread (ps)
     - 12.2
     - 9.8
   * - Transmit data against the tx_clk falling edge, SS (ps)
     - 12.1 before to 9.2 after
     - 15.4 before to 8.2 after
   * - core_clk insertion and skew at SS (ps)
     - 317.1 and 65.3
     - 317.3 and 61.7
   * - Worst setup slack, SS (ps)
     - +12.4
     - +9.9
   * - Worst hold slack, FF (ps)
     - +4.5
     - +5.7
   * - Power on the workload and clock power (estimates)
     - 232.1 and 23.6 mW
     - 235.0 and 23.7 mW
   * - Static IR drop, worst rail (estimate)
     - 2.45%
     - 2.31%
   * - Mutants killed, all and in control logic
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Frame lock and link_up from any offset at 2,048 blocks (metaframes)
     - 49.0 and 50.0
     - 3.9994 and 4.9975


``runs/closure-seventh.rst`` gives the figures by corner and mode, with the
target that measured each.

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
     - ``a779023418f54061c1cb4612029f407209d25dffb5b2900c8ed8a5a4e7fa699e``
   * - ``ilkn_bridge.v``
     - ``0a6feeef37d7491a8fb2fb77a9bff3632ae391d85ee3c82ee9d09faddc454a0c``
   * - ``ilkn_bridge.pwr.v``
     - ``6ac40c67d2d588a8db826899f613a4ea4129fbb33fc260322dcb2595a377bd7f``
   * - ``ilkn_bridge.spef``
     - ``b2a98d6c1f0357762de76be5e1dd319e5dfe2d55d08f4ec0e1b20af085e9265e``
   * - ``ilkn_bridge.lef``
     - ``c0074263973648acdacc69a82ed280a340a8a97f8e932d0b288195d411728db2``
   * - ``ilkn_bridge_SS.lib``
     - ``3b4a893eb166dd9de55888ccda0a8f4d5bf85472422102ba90b28452bffb2534``
   * - ``ilkn_bridge_FF.lib``
     - ``3147dfd70bd1dc8729a899f00291e20b6bcfc9cdeb3bbf6b88b7b6c2ebbfb0ee``
   * - ``ilkn_bridge.func.sdc``
     - ``dd4343b523efd4a7de2baeb2e4ef4b6263af7f043f7b8a7fcc0fde2755265f5d``
   * - ``ilkn_bridge.shift.sdc``
     - ``cb872d3d61bfd3041f99a57547ffcd82fc9e75d23ab230c03755b8f65ef993c1``

The SPEF file carries the time at which it was written in its ``*DATE``
line, so its sum differs from build to build. An earlier rebuild of the
same flow gave the same sums for the other eight files.

Rebuilding a release
--------------------

To rebuild release 1.2, check out its commit, link ``build/`` to an empty
folder and run ``make signoff``. Release 1.1 is commit ``2a20b71`` and
release 1.0 commit ``dd3bd9f``. In run ``closure-seventh`` the flow took 3
hours 24 minutes on 8 threads from synthesis to the final database, and
``make signoff`` 1 hour 3 minutes more for the GDS, the views and the
checks. Detailed routing needs about 40 GB and the ECO stage's routing
session about 42 GB, so give the ECO stage the machine to itself.

The ECO routing case in ``tests/cases/eco_route`` is not part of the build
or of CI. It runs on the routed database of release 1.1, commit
``2a20b71``, as its guide describes.

Misses and known weaknesses
---------------------------

No target is missed. These figures moved backwards against release 1.1,
each still within its limit:

* setup slack at SS by 2.5 ps, and the worst receive pin setup by 1.7 ps;
* the earliest transmit data, now 15.4 ps before the ``tx_clk`` falling
  edge at SS against 12.1 ps;
* the power estimate by 2.9 mW, with 8,399 more standard cells.

These weaknesses remain, with more in the flow guide's section Known
weaknesses:

* ``signoff/pending`` holds the ECO routing case, which does not reproduce
  DRT-1231 on its 40 by 40 um window of release 1.1's routed database.
* The rtl check of ``signoff run`` failed in run ``closure-sixth``, with
  6,403 registers whose next states differ from the RTL, and in the first
  release run of release 1.1. Both times it ran beside other work. It passed
  on the same RTL in run ``closure-seventh`` and on four databases of an
  earlier rebuild of this flow. The cause is not known.
* The flow's own shift mode reports on the ECO database read two chain
  inputs from scan ports short of hold at FF and SS, where ``signoff`` reads
  the same paths with margin.
* The routers' times vary between runs of the same flow. Detailed routing
  took 59 minutes in run ``closure-seventh`` and 1 hour 54 minutes in run
  ``closure-sixth``, and the cause was not traced.
* The 128 capture flops are listed in the sign-off configuration as
  registers clocked apart for pin timing, so the clocks check of
  ``signoff`` does not hold them to the mean arrival.
* The transmit link RAM reads and their refill logic are unreachable under
  the credit rules, and ``tx_queue`` and ``rx_queue`` carry two copies of
  one queue scheme.
* The SRAM macros have a typical-only timing model and abstract views, so
  every figure of their paths, their power and their clock pins is an
  estimate.
