Run capture-trials: receive capture and forwarded clocks
========================================================

Two trials of the tree stages of commit ``e4962e3``, on the placed database
of run ``closure-fourth`` (the place stage rebuilt it byte for byte). Each
ran the stages ``cts``, ``cts_repair``, ``shift_hold`` and the new
``forward_clocks`` on 8 threads, with placement estimates and the clock
wires on M5. The second went on through global routing. They judge the
ideas of this change before a full pass.

Cause
-----

Release 1.0 built each ``rx_clk`` as a balanced tree over its group's 64
capture flops and 1,168 other registers. The capture flops took their clock
at about 198 ps at SS, so each receive bit needed 8 or 9 delay cells to
meet hold in shift and in func. The shift hold miss came from the clock
side, and the fix was made on the data path. The forwarded clocks' delay
cells were set at the tree stage, before the repair after the tree buffered
the scan hops of the transmit output flops, so the ECO had to take one out.

Trial 1: a capture feed above the lane buffers
----------------------------------------------

The tree stage takes every sink off the two receive roots and builds both
trees by hand once the core tree stands. Each capture column got a lane
buffer, the four lane buffers of a group one feed buffer, and the other
registers and the clock gate copies buffers of their own, all on the root
net. The feed was meant to hold the column within 5% of the period (44.5 ps)
of its group's mean arrival, as the ``signoff`` clocks check asks of the
registers on port paths.

The gate feeds had to drive up to 100 um of wire to the FIFO write registers
west of the pins, which took 88 ps at SS on one of them::

    11   59.68   37.23   22.64   77.93 ^ rx_clk_a_root_buffer13370/Y (BUFx12f_ASAP7_75t_SL)
     9   21.82   32.34   87.85  165.78 ^ rx_a_gates_1_clock_buffer/Y (BUFx12f_ASAP7_75t_SL)
    16   12.09   36.82   35.96  201.74 ^ _204453_/GCLK (ICGx4_ASAP7_75t_SL)

The capture columns read 136.7 ps against a mean of 218.6 ps in group a, so
the column still lay 82 ps ahead of the rest. No feed level short of the
gates' own delay closes that gap, and matching it would put the capture
clock back near release 1.0's.

Trial 2: one lane buffer on the root
------------------------------------

Each capture column hangs on its lane buffer directly on the root net. The
registers' leaf buffers and the gate feeds hang on trunk buffers, which keep
the long wires off the capture columns' root net. The capture flops are then
listed under ``[[timing.offset]]`` in ``signoff/ilkn_bridge.toml`` as
registers clocked apart for pin timing, and the hold buffers that the skew
moves onto their loads are counted below.

The sizing of the receive data paths replaces the fixed three cells of
release 1.0. Each lane gets whole delay cells on all 16 bits while its worst
setup slack at the pins, over SS and FF, exceeds its worst hold slack by more
than one cell's SS delay::

    receive lane 1: 4 delay cells a bit, setup slack 133.0 ps, hold slack 135.3 ps over SS and FF
    receive lane 3: 3 delay cells a bit, setup slack 143.2 ps, hold slack 130.9 ps over SS and FF

The shift hold stage no longer adds cells to the receive lanes. It reports
their shift hold at FF, which read +23.1 to +29.2 ps with nothing added, so
the short capture clock path alone met it. The forwarded clock stage, at SS
alone after the shift hold repair, set 6 cells on each group and left
``tx_clk_a`` at +19.2 ps of setup and +26.6 ps of hold after legalization,
``tx_clk_b`` at +14.9 and +27.8 ps.

Global routing found no overflow. Func setup met at both corners (0.0 ps
worst at SS, +25.5 ps at FF), with hold at +25.8 and +9.0 ps; shift hold read
+22.0 and +10.3 ps. The receive pins' worst setup was +110.7 ps at SS and
+144.2 ps at FF. ``flow/lane_skew.tcl`` on the global-route database, with
placement estimates, gave a worst receive spread of 25.2 ps (lane 1, SS) and
a worst transmit spread of 10.8 ps, with transmit data 13.3 ps before to 5.9
ps after the ``tx_clk`` falling edge.

Results
-------

Cells are counted by ``make receive-cells`` on the database after the
forwarded clock stage. Buffers behind the capture flops are every buffer in
the fan-out of a capture flop's output up to the next cell that is not a
buffer, less the scan hop buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``closure-fourth``)
     - Trial 1
     - Trial 2
   * - Capture clock at SS (ps)
     - about 198
     - 136.7 to 137.3 (group a)
     - 112.7 to 125.0 (group a)
   * - Mean arrival of the group at SS (ps)
     - about 212
     - 218.6 (a), 197.5 (b)
     - 212.8 (a), 189.0 (b)
   * - Receive delay cells
     - 1,088
     - 512
     - 464
   * - Buffers behind the capture flops
     - 65
     - 253
     - 181
   * - Shift hold of the receive pins at FF (ps)
     - met by 8 or 9 cells a bit
     - +21.0 to +25.4
     - +23.1 to +29.2
   * - Cells after the forwarded clock stage
     - 128,722 (after the shift hold stage)
     - 128,188
     - 128,060

Trial 2 went into the full pass of run ``capture-first``.

What was not checked
--------------------

The trials ran no extraction and no ``signoff``. Trial 1 was not taken to
global routing. The capture clock figures of release 1.0 come from its
placed tree stage, not from these trials.
