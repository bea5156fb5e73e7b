First placement of the whole design
===================================

This run took the full RTL at 48 channels from synthesis through detailed
placement with ``make place`` (8 threads), at the slow corner with 5% OCV, the
specification's uncertainty and ideal clocks. Hold was taken over the slow and
fast corners. The run came from commit ``fde195d``.

.. image:: place-first.png
   :width: 260

The picture shows the transmit banks along the north edge and the receive
banks along the south edge, four back-to-back pairs to a row, with 30 um
channels between the pairs' pin edges. The link RAMs stand at the west end of
the logic band, and the maroon stripes are the M7 bands left to the chiplet.

Floorplan
---------

The core was sized from the synthesized area plus scan, hold buffers, taps
and growth (``floorplan_sizing.rpt``)::

   synthesized cells (um2)       15744.519
   scan growth (um2)              1627.784
   hold buffers (um2)              917.082
   final cells (um2)             21358.508
   macros (um2)                  23033.472
   core width (um)                 253.854
   core height (um)                330.210

Timing
------

Report lines (``5_place.func.rpt``, ``5_place.shift.rpt``)::

   stage 5_place mode func
   setup_wns_ps -62.0
   setup_tns_ps -7391.8
   hold_worst_slack_ps -8.4
   cells 112481
   utilization_pct 49.5
   stage 5_place mode shift
   setup_worst_slack_ps 602.9
   hold_worst_slack_ps -9.3

Worst path of each group in func (``5_place.func.path.rpt``)::

   Startpoint: registers.command_read_index[0]_reg
   Endpoint: registers.discard_count[14]_reg
                                    34.10   slack (MET)
   Startpoint: rx_lane0_data[4] (input port clocked by rx_clk_a)
   Endpoint: rx_lanes[0].capture.capture_q[4]_reg
                                   120.33   slack (MET)

Every register path on ``core_clk`` meets with 34 ps to spare. The only
setup misses in func are the transmit lane outputs against their forwarded
clocks (-62 ps). With ideal clocks the data path holds the output flop's
clock-to-output and the clock path holds one inverter, which is plan review
finding R5. The matched delay cells in the ``tx_clk`` path that fix it belong
to the clock tree stage, which this run did not reach. The hold misses of
about 9 ps are left to hold repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - First synthesis (64 channels)
     - This run (48 channels)
   * - synthesized cells
     - 127,133
     - 116,249
   * - placed cells
     - 
     - 112,481
   * - func WNS, core_clk registers
     - 
     - +34 ps
   * - func WNS, all endpoints
     - 
     - -62.0 ps (tx lane outputs)
   * - shift setup
     - 
     - met, +602.9 ps
   * - SLVT share
     - 
     - 0.2%

The flow's CI check failed on the first globally placed database of the
real RTL, which shows that it can fail: the unused upper data pins of both
link RAMs were left undriven by synthesis, so timing saw them as
unconstrained endpoints (``ci_checks.func.log``)::

   FAIL  func/timing: 92 objects: Warning: There are 94 unconstrained endpoints.
           queue.tx_link.macro/wdata_in[18]

A later revision of the flow connects those pins, and the check passes on
the same RTL.

Not run or not checked: the clock tree, routing, IR drop, and any check of
the power grid vias beyond connectivity.
