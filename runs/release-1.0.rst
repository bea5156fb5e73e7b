Release 1.0
===========

Release 1.0 of ``ilkn_bridge`` is commit ``dd3bd9f``. Its layout and views
are those that the closing run ``closure-fourth`` built and signed off with
``make signoff`` from a clean checkout of commit ``2af55f6``. The commits
between the two change only documents, run records and
``runs/signoff.csv``, which the closing run wrote.

``signoff run signoff/ilkn_bridge.toml --release`` ran on that build, in the
closing run's checkout with its recorded ``runs/signoff.csv``. Its report
marks the run as a release run, and it compared the record this time::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ilkn_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What is signed off
------------------

Every check of the ``signoff`` command passes in the modes ``func`` and
``shift`` at SS, TT and FF, inside the frozen outline of 257.256 by 333.18
um, and every check of the project's own passes. The README's table of
targets gives each figure with the run that measured it.

Views
-----

You build every view from a clean checkout with ``make views`` and the GDS
with ``make gds``. Both rebuild the flow first. The integration notes list
the files: the GDS, the LEF abstract with the M7 bands left open, Liberty at
SS and FF, each written in a session of its own corner, the netlist with and
without supply pins, the SPEF, and the stand-alone constraints of both
modes. ``make handoff-sdc-check`` shows that the constraints give the
sign-off port slacks.

Misses and known weaknesses
---------------------------

No target is missed and ``signoff/pending`` is empty. These weaknesses
remain, with more in the flow guide's section Known weaknesses:

* The transmit link RAM reads and their refill logic are unreachable under
  the credit rules.
* Bring-up on an idle link can hold a false word lock until the
  five-metaframe timeout.
* ``tx_queue`` and ``rx_queue`` carry two copies of one queue scheme.
* The SRAM macros have a typical-only timing model and abstract views, so
  every figure of their paths, their power and their clock pins is an
  estimate.
* The ECO stage corrects the forwarded clocks' delay cells and trims late
  receive bits on the routed database, since the flow sets them before the
  repair that changes them.
