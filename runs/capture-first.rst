Run capture-first: the receive capture and forwarded clocks, routed
===================================================================

The first full pass of commit ``e4962e3``, which builds the receive trees by
hand with the capture columns on one lane buffer each, sizes the receive
lanes' delay cells by their slacks, drops the shift hold stage's receive
loop and sets the forwarded clock delay in a stage of its own. It took the
tree stages of trial 2 of run ``capture-trials`` through detailed routing,
the ECO stage, the final database and the views, on 8 threads.

Result
------

Detailed routing ended with 0 violations in 55 minutes at a peak of 39.3 GB.
The ECO stage took 12 minutes and rerouted 62 nets in 2 rounds with no
violation left. Its lane session took nothing out::

   forwarded clocks: tx_clk_a has 6 delay cells of 19.3 ps, setup slack 9.8 ps, hold slack 29.6 ps; 0 to take out, which leaves about 9.8 and 29.6 ps
   forwarded clocks: tx_clk_b has 6 delay cells of 19.3 ps, setup slack 14.5 ps, hold slack 29.0 ps; 0 to take out, which leaves about 14.5 and 29.0 ps
   receive lanes: lane 1 spreads 24.7 ps at SS, median -0.4 ps

The stage reports after the ECO read func setup met at both corners, func
hold +29.0 ps at SS and +5.0 ps at FF, and shift hold +32.3 and +5.0 ps.
The design has 119,323 cells against 119,915 in release 1.0.

Miss: receive setup at SS
-------------------------

The receive pins were timed on the routed database with its extracted wires,
one corner a session. Five lanes carry 4 delay cells a bit and three carry
3. The 4-cell lanes give setup away at SS, and lane 1 misses this job's
target of 100 ps.

.. list-table::
   :header-rows: 1

   * - Lane
     - Cells a bit
     - Setup, placement (ps)
     - Hold, placement (ps)
     - Setup, routed (ps)
     - Hold, routed (ps)
   * - 0
     - 4
     - 119.2
     - 138.4
     - 101.8
     - 150.6
   * - 1
     - 4
     - 115.8
     - 138.3
     - 98.7
     - 148.3
   * - 2
     - 4
     - 124.2
     - 142.2
     - 114.2
     - 150.2
   * - 3
     - 3
     - 139.6
     - 131.7
     - 133.8
     - 139.2
   * - 5
     - 3
     - 142.4
     - 130.7
     - 136.5
     - 137.8
   * - 6
     - 4
     - 121.7
     - 145.6
     - 114.3
     - 153.7

These are SS figures. The placement columns come from the database after the
forwarded clock stage, legalized. At FF every lane read at least 135.9 ps of
setup and 139.0 ps of hold on the routed wires.

The sizing loop had read lane 1 at 133.0 ps of setup and 135.3 ps of hold,
before the repair after the tree legalized the new cells. Legalization and
that repair cost the lane 17 ps of setup, and the routed wires 17 ps more.
On ``rx_lane1_data[4]`` the extracted wires made the four delay cells and
the input buffer 6.9 ps slower, and the capture clock 9.6 ps faster, since
its input buffer and root nets carried 2.60 and 26.8 fF against the
estimated 4.27 and 36.3 fF::

   placement:  842.31 -> 835.45 data arrival, 996.21 capture clock, slack 115.79
   routed:     842.31 data arrival, 986.59 capture clock, slack 98.68

Fix, in commit ``3e2d6a1``: the sizing loop legalizes each round's cells
before it times them, and a lane takes a cell only while its setup exceeds
its hold by one cell's delay and 20 ps more, the shift that these routed
wires showed. The next pass is run ``capture-second``.

Other figures
-------------

The receive pins' shift hold at FF on the extracted wires, read with the
shift constraints as sign-off reads them, was +37.4 to +44.0 ps with no cell
added for shift. ``make receive-cells`` counted 464 receive delay cells and
261 buffers behind the capture flops on the final database, against 1,087
and 66 in release 1.0. Of the 261, 181 were there after the forwarded clock
stage, and the repairs of global routing and the ECO stage added the other 80.

What was not checked
--------------------

This pass ran no ``make signoff`` and no own checks apart from the lane
measurements above. It was not a closing run.
