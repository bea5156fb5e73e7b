Sangamon-ILKN integration notes
===============================

``ilkn_bridge`` is one flat hardened block in ASAP7 that you place on the
chiplet once for each neighbor die. Its fabric side faces west and its PHY
side faces east. These notes give what you need to place, supply, clock,
reset, time and test it. The ports and registers are specified in the
interface specification, and the design in the specification.

Every figure below comes from run ``closure-seventh``, the closing run of
release 1.2, and from its routed layout, whose views are in ``handoff/``.
That layout lies in the frozen outline of the specification (section
Floorplan).
Figures marked *(estimate)* rest on the typical-only SRAM timing models or
on the abstract macro views, which give the macros' timing, power and clock
pins. Take the positions from the abstract of the pass that you integrate.

Outline and pins
----------------

The die is 257.256 um east-west by 333.18 um north-south. The core is
252.936 by 328.86 um, 2.16 um inside the die on every side. Coordinates are
in um from the south-west corner of the die. Every signal pin is an M4
rectangle of 0.144 by 0.024 um on the die edge, on an M4 track.

The west edge holds the fabric streams, the credits, the status outputs, the
clock, reset and test ports, from north to south at a pitch of 0.24 um,
with ``core_clk`` at the center of the logic band.

.. list-table::
   :header-rows: 1

   * - Ports, north to south
     - Count
     - y (um)
   * - ``s_tx_tvalid``, ``s_tx_tready``, ``s_tx_tlast``
     - 3
     - 205.692 to 205.212
   * - ``s_tx_tdest[0]`` to ``[5]``
     - 6
     - 204.972 to 203.772
   * - ``s_tx_tkeep[0]`` to ``[15]``
     - 16
     - 203.532 to 199.932
   * - ``s_tx_tdata[0]`` to ``[127]``
     - 128
     - 199.692 to 169.212
   * - ``tx_credit_valid``, ``tx_credit_channel[0]`` to ``[5]``
     - 7
     - 168.972 to 167.532
   * - ``link_up``, ``link_error``, ``rst_n``
     - 3
     - 167.292 to 166.812
   * - ``core_clk``
     - 1
     - 166.572
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - 3
     - 166.332 to 165.852
   * - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - 16
     - 165.612 to 162.012
   * - ``rx_credit_valid``, ``rx_credit_channel[0]`` to ``[5]``
     - 7
     - 161.772 to 160.332
   * - ``m_rx_tvalid``, ``m_rx_tready``, ``m_rx_tlast``, ``m_rx_tuser``
     - 4
     - 160.092 to 159.372
   * - ``m_rx_tdest[0]`` to ``[5]``
     - 6
     - 159.132 to 157.932
   * - ``m_rx_tkeep[0]`` to ``[15]``
     - 16
     - 157.692 to 154.092
   * - ``m_rx_tdata[0]`` to ``[127]``
     - 128
     - 153.852 to 123.372

The east edge holds the eight PHY lanes in lane order, lane 0 northmost, at
a pitch of 0.288 um. Each lane's 32 pins are contiguous, its 16 transmit bits
first and then its 16 receive bits, bit 0 northmost. Each group's clock and
reset pins stand between its second and third lane, at the center of the
group.

.. list-table::
   :header-rows: 1

   * - Pins, north to south
     - Group
     - y (um)
   * - ``tx_lane0_data``, ``rx_lane0_data``
     - a
     - 204.156 to 195.228
   * - ``tx_lane1_data``, ``rx_lane1_data``
     - a
     - 194.940 to 186.012
   * - ``tx_clk_a``, ``rx_clk_a``, ``rx_rst_a_n``
     - a
     - 185.724, 185.436, 185.148
   * - ``tx_lane2_data``, ``rx_lane2_data``
     - a
     - 184.860 to 175.932
   * - ``tx_lane3_data``, ``rx_lane3_data``
     - a
     - 175.644 to 166.716
   * - ``tx_lane4_data``, ``rx_lane4_data``
     - b
     - 166.428 to 157.500
   * - ``tx_lane5_data``, ``rx_lane5_data``
     - b
     - 157.212 to 148.284
   * - ``tx_clk_b``, ``rx_clk_b``, ``rx_rst_b_n``
     - b
     - 147.996, 147.708, 147.420
   * - ``tx_lane6_data``, ``rx_lane6_data``
     - b
     - 147.132 to 138.204
   * - ``tx_lane7_data``, ``rx_lane7_data``
     - b
     - 137.916 to 128.988

The block holds the spread across each lane's 16 bits within 50 ps at its
own pins, at SS and FF. The spread of your wiring between the pins and the
PHY adds to it.

Routing over the block
----------------------

The block routes signals on M1 to M7. Your bus may use the M7 bands that the
block leaves open, 10 um wide every 30 um from x = 0, over the whole height
of the block. On this die these are the nine bands from x = 0, 30, 60, 90,
120, 150, 180, 210 and 240 um, each 10 um wide. The abstract
``ilkn_bridge.lef`` has no M7 pin or obstruction inside them, and
the views stage refuses to write one that has. Everything of M7 outside the
bands, and all of M1 to M6, belongs to the block.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are M7 straps
over the whole height of the block, one ``VDD`` and ``VSS`` pair near the
middle of each 20 um gap between the bands. The straps are 0.544 um wide with
4.0 um between the two of a pair. Under them the block has M5 vertical and M6
horizontal straps, M1 and M2 rails, and an M5 grid over each macro.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap x (um), one per gap
   * - ``VSS``
     - 17.184 to 17.728, then every 30 um up to 227.184 to 227.728
   * - ``VDD``
     - 21.728 to 22.272, then every 30 um up to 231.728 to 232.272

Feed every strap from your M8. The block's static IR drop is 2.31% (16.2 mV)
on VDD, its worst rail, and 2.25% on VSS *(estimate)*, against the 3% per
rail that the specification gives the block, at the workload's power of
235.0 mW *(estimate)*. The power includes 165.9 mW in the macros, which is
their typical-only Liberty power plus the 6 mW for each ``fakeram_256x128``
and 3 mW for each ``fakeregfile_128x64`` that the specification adds for
their arrays. The sign-off configuration names no feed points, so the run fed
each rail over the whole length of its M7 straps. Feed points further apart
than that raise the block's own drop. Your grid's drop, from the supply down
to the straps, adds to the block's. If the chiplet holds 3% per rail in all,
about 0.69% of VDD and 0.75% of VSS remain for your grid and the package.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - the chiplet PLL
     - 889 ps
     - func
   * - ``rx_clk_a``, ``rx_clk_b``
     - forwarded by the far die with its lane groups a and b, any phase,
       asynchronous to ``core_clk`` and to each other
     - 889 ps nominal
     - func
   * - ``tx_clk_a``, ``tx_clk_b``
     - output ports, ``core_clk`` inverted inside the block
     - 889 ps
     - func
   * - ``scan_clk``
     - the tester
     - 5 ns
     - shift

Each transmit group's output flops launch on the rising edge of
``core_clk``, which leaves the block as the falling edge of its ``tx_clk``.
The data of a group changes within 70 ps of that falling edge at the pins.
With a 50% duty cycle on ``core_clk`` it is stable from 70 ps after one
falling edge to 70 ps before the next, with the rising edge of ``tx_clk`` in
the middle. At the block's pins the data changes from 15.4 ps before to 8.2
ps after the falling edge at SS, and from 3.3 ps before to 7.3 ps after it
at FF (per-lane skew report).

Receive data must be valid from 180 ps before to 180 ps after its group's
``rx_clk`` rising edge at the block's pins. The block captures it on that
edge in a column of flops beside the pins.

The latest ``core_clk`` register arrival is 317.3 ps after the pin at SS and
222.3 ps at FF (clock tree report). The arrivals at the registers and the
macros' clock pins spread over 61.7 ps at SS and 46.9 ps at FF
*(estimate)*. At both corners the spread runs from the clock pin of the
receive link RAM to the latest register. Both corners meet the
specification's targets of 350 ps and 80 ps. The Liberty views carry these
latencies in their arcs, so balance your clock tree to them.

Port budgets
------------

The block is timed at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 27 ps of setup and 8 ps of hold uncertainty on every clock, 5%
on-chip variation on cells and wires and 10% on the macros. Every input is
driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 10 fF. Your side
must meet these budgets.

.. list-table::
   :header-rows: 1

   * - Ports (func)
     - Reference
     - Input delay (ps)
     - Output delay (ps)
   * - fabric streams and credits
     - mean ``core_clk`` arrival at the registers
     - 0 to 400
     - 0 to 360
   * - ``link_up``, ``link_error``
     - mean ``core_clk`` arrival
     - 
     - 0 to 360
   * - ``scan_in``, ``scan_out``, chains 0 to 5
     - mean ``core_clk`` arrival
     - 0 to 400
     - 0 to 360
   * - ``scan_in[6]``, ``scan_out[6]``
     - mean ``rx_clk_a`` arrival
     - 0 to 400
     - 0 to 360
   * - ``scan_in[7]``, ``scan_out[7]``
     - mean ``rx_clk_b`` arrival
     - 0 to 400
     - 0 to 360
   * - ``rx_laneN_data``
     - its group's ``rx_clk`` at the pin, rising edge
     - 180 to 709
     - 
   * - ``tx_laneN_data``
     - its group's ``tx_clk`` at the pin, falling edge, the same edge that
       launches the data
     - 
     - -70 to 70
   * - ``rst_n``, ``rx_rst_a_n``, ``rx_rst_b_n``
     - none
     - at most 889 from the pin to the synchronizers, no hold check
     - 

In shift every input and output has 1,000 ps, 20% of the ``scan_clk``
period, from the mean ``scan_clk`` arrival at the registers, and the
forwarded clock ports carry ``scan_clk`` unchecked.

A budget from the mean arrival counts from the register whose clock arrival
lies nearest the mean of all the registers of that clock. The hand-off SDC
gives it as plain input and output delays. Each budget is moved by that
register's late arrival for ``-max`` and by its early arrival for ``-min``,
which differ between the corners. On this layout the arrivals are these.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS early (ps)
     - SS late (ps)
     - FF early (ps)
     - FF late (ps)
   * - ``core_clk``
     - 247.674
     - 290.750
     - 173.283
     - 202.550
   * - ``rx_clk_a``
     - 165.053
     - 195.290
     - 114.273
     - 133.814
   * - ``rx_clk_b``
     - 149.183
     - 177.293
     - 100.582
     - 117.919
   * - ``scan_clk`` (shift)
     - 311.837
     - 365.710
     - 202.878
     - 236.689

So at SS a fabric input has ``-max 690.750`` and ``-min 247.674`` against
``core_clk``, and a fabric output ``-max 69.250`` and ``-min -247.674``. At
FF the same ports have ``-max 602.550`` and ``-min 173.283``, and
``-max 157.450`` and ``-min -173.283``. These are the values of the
hand-off SDC ``ilkn_bridge.func.sdc``.

PHY
---

The receive reserve assumes that each PHY crossing, from this block's pins to
the far die's pins and back again, takes at most 8 core cycles each way
(specification, section Receive reserve). It also assumes a far die built like
this block, which stops granting within 20 cycles of decoding the stop bit,
holds at most four blocks in its burst former and takes at most 30 cycles from
its burst former to its pins. With those figures the reserve is 73 blocks, the
reset value of RX_RESERVE. A PHY, package or far die with longer figures needs
a larger RX_RESERVE, which you set by a configuration write.

Resets
------

All three resets are active low and asserted asynchronously. Each is released
through synchronizers in the domains it resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``rst_n``
     - 4 cycles of ``core_clk`` with both rx clocks running
     - every domain, all credits and every queue
   * - ``rx_rst_a_n``
     - 4 cycles of ``rx_clk_a``
     - the capture logic and FIFO write side of lanes 0 to 3
   * - ``rx_rst_b_n``
     - 4 cycles of ``rx_clk_b``
     - the same for lanes 4 to 7

Start ``core_clk`` and both rx clocks before you release ``rst_n``. Beyond
that the resets need no order. Each crossing FIFO holds both sides until each
has seen the other side's release, so the three may be released in any order
and one may be asserted alone. The PHY keeps a group's reset low while the
group's clock is not running, and for at least 4 of its cycles once it runs.
A group reset drops the alignment of all eight lanes and lowers ``link_up``.

``rst_n`` also clears the bridge's credit state on both fabric streams, so
you must clear the fabric's own transmit and receive credit state whenever
you assert it. While a reset is asserted no port takes a transfer. ``rst_n``
is released internally at the second rising edge of ``core_clk`` after it
rises. A receive credit pulse at that edge or before it is ignored. From the
third rising edge the ports take transfers and receive credit pulses count.

Each lane finds its block boundary from the sync word at any bit offset. A
lane is frame-locked within ``4 * METAFRAME_LENGTH + 8`` blocks of its first
block at the pins after the later release of ``rst_n`` and its group's
reset, and ``link_up`` rises within ``5 * METAFRAME_LENGTH + 16`` blocks of
the last lane's first block. At the default 2,048 blocks that is
about 43,000 core cycles (38 us). ``make bringup-sweep`` measured at most
3.9994 and 4.9975 metaframes over every offset on every lane, so you need
not shorten the metaframe for bring-up.

Test
----

``test_mode`` high selects ``scan_clk`` at the clock muxes of the
``core_clk``, ``rx_clk_a`` and ``rx_clk_b`` roots and holds every internal
reset inactive. ``scan_en`` high makes every scan flop load its scan input
and opens every clock gate. Hold both low in functional use.

.. list-table::
   :header-rows: 1

   * - Chain
     - Functional clock
     - Flops
   * - 0 to 4
     - ``core_clk``
     - 3,427 each
   * - 5
     - ``core_clk``
     - 3,424
   * - 6
     - ``rx_clk_a``
     - 1,230
   * - 7
     - ``rx_clk_b``
     - 1,230

The chains are stitched by location after placement, and each is reordered
by clock leaf once the clock tree is built. The ASAP7 scan flop
has only an inverting output, and each chain inverts once at every flop. So
chains 0 to 4 return their scan input inverted after 3,427 shift cycles,
chain 5 returns it as it went in after 3,424, and chains 6 and 7 return it
as it went in after 1,230. Reset synchronizers are not scanned. The chain
order of a build is in ``scan_chains.order`` of its build folder, and ``make
scan-shift`` shifts a pattern through every chain of the final netlist. On
this layout it shifted all 23,019 flops in 3,683 cycles and found no wrong
bit.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/`` from the
final database, and ``make gds`` writes ``build/flow/6_final.gds``. Each
timing view is written in a session of its own, one corner at a time.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ilkn_bridge.v``
     - netlist without taps, fill and decap
   * - ``ilkn_bridge.pwr.v``
     - netlist with every cell and its supply pins
   * - ``ilkn_bridge.lef``
     - abstract, with the M7 bands left open
   * - ``ilkn_bridge.spef``
     - parasitics extracted from the routed layout
   * - ``ilkn_bridge_SS.lib``, ``ilkn_bridge_FF.lib``
     - timing models at SS and FF, written without the input drivers, with
       each pin's timing groups sorted by related pin and timing type
   * - ``ilkn_bridge.func.sdc``, ``ilkn_bridge.shift.sdc``
     - hand-off constraints of both modes

The other files in the folder (``*.delays``, ``func.model.sdc``,
``shift.resolve.sdc``) are the views stage's working files.

The hand-off SDC files stand alone. They are written from
``constraints/func.sdc`` and ``constraints/shift.sdc``, with every budget
that the sign-off constraints take from the final layout written as a plain
number for SS and for FF. Set ``ilkn_bridge_corner`` to ``SS`` or ``FF``
before you read one, in a session of that corner, and the file stops with an
error when you have not. One file for each mode keeps the clocks, the
exceptions and their reasons in one copy for both corners. Read it with the
netlist and the SPEF to time the block alone, for example in OpenSTA:

.. code-block:: tcl

   read_liberty ...   ;# the kit's SS views and the two macros' views
   read_verilog ilkn_bridge.v
   link_design ilkn_bridge
   read_spef ilkn_bridge.spef
   set ilkn_bridge_corner SS
   read_sdc ilkn_bridge.func.sdc

In shift, OpenSTA passes no clock edge through the kit's clock gate while its
``SE`` pin is held at 1, so with ``scan_en`` under case analysis it leaves the
gated registers untimed. Free ``scan_en`` after you read the file
(``unset_case_analysis [get_ports scan_en]``), as the block's own flow does.

``make handoff-sdc-check`` reads the hand-off SDC that way, in plain OpenSTA
sessions with only the Liberty views, the netlist and the SPEF, and compares
the worst setup and hold slack of every port group with a flow session that
reads the sign-off constraints on the same layout, in both modes at SS and
FF. It fails on any difference above 0.5 ps. On this layout all 120
comparisons agreed, the largest difference being 0.001 ps.
