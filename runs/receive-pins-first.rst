Run receive-pins-first
======================

Until this run the receive pin slacks of release 1.1 came from a timing
session written for the record of run ``closure-fifth``, outside any make
target, and ``make signoff`` did not check them. ``make receive-pins`` now
times the 128 receive pins on the final database and its SPEF in the
functional mode, in one session each at SS, TT and FF, and fails unless
every pin has at least 100 ps of setup and of hold at every corner. The TT
session takes the kit's TT Liberty through ``read_timing_views``, under the
corner name ``typical``.

The target ran at commit ``f028333`` on the build of run ``closure-fifth``,
read only, with its timings and report written to a folder of their own::

    make -o final receive-pins FLOW_BUILD=<closure-fifth build>/flow RECEIVE_PINS_OUT=<folder>

The three sessions took 125 s at SS, 135 s at TT and 137 s at FF on 2
threads each, 6 minutes 37 seconds in all. The report's check
that each corner was timed on extracted wires was added after the sessions
and run again on the same timings, which passed. The lines of its report:

.. code-block:: text

   Worst pin of each corner
   Corner  Bits     Setup (ps)  Setup pin          Hold (ps)  Hold pin           Result
   ------  -------  ----------  -----------------  ---------  -----------------  ------
   SS      128/128  130.0       rx_lane4_data[12]  129.2      rx_lane1_data[14]  pass
   TT      128/128  143.0       rx_lane4_data[12]  131.8      rx_lane1_data[14]  pass
   FF      128/128  148.8       rx_lane4_data[12]  132.1      rx_lane1_data[14]  pass

   result  PASS

Each of the 48 worst lane figures (setup and hold for 8 lanes at 3 corners)
is the same, to the 0.1 ps printed, as in the table of the record of run
``closure-fifth``, which was timed in the same manner. The worst pins are
the same at every corner: bit 12 of lane 4 for setup and bit 14 of lane 1
for hold.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup and hold in the record of ``closure-fifth`` (ps)
     - Setup and hold from ``make receive-pins`` (ps)
   * - SS
     - +130.0, +129.2
     - +130.0, +129.2
   * - TT
     - +143.0, +131.8
     - +143.0, +131.8
   * - FF
     - +148.8, +132.1
     - +148.8, +132.1

``make receive-pins-case`` on the same timings passed the good timings and
failed each of its ten broken inputs for the expected cause, in 2 minutes.
Among them, the capture flop of ``rx_lane5_data[7]`` cut from its pin and
timed at SS by the session itself gave ``has 0 timed paths on the max side``
for that pin.

What went unchecked
-------------------

* The target has not yet run inside a whole ``make signoff``, only alone on
  the build of run ``closure-fifth``.
* The session reads one SPEF, extracted with the kit's slow corner
  resistances, at every corner, as the ECO stage and the other measurements
  do.
* The shift mode is not timed by this target.
