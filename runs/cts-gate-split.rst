Run cts-gate-split: a fourth clock tree, with the clock gates split
===================================================================

Five trials of the clock tree stage on the placed database of run
``closure-second`` (the same as that of run ``closure-first``), each a copy
of ``flow/cts.tcl`` with one change, run on 4 threads in a folder of its own.
Each tree was timed with ``flow/clock_report.tcl`` on the placement
estimates, the clock wires on M5. None of them is in the flow yet, and none
was routed. The committed tree of run ``closure-first`` reads 445.7 ps of
insertion and 109.7 ps of skew at SS on the same estimates, where its routed
tree reads 414.6 ps and 102.7 ps.

Cause
-----

The tree builder puts the 335 clock gates of ``core_clk`` on a tree of their
own, which it treats like a macro tree, and builds a separate tree of up to
three levels behind each gate for its 16 to 128 registers. It then pads the
register tree with delay buffers until it matches the slowest gated branch.
With the padding turned off (``-no_insertion_delay``), the latest gated
register read 480.9 ps and the skew 223.3 ps, so the padding does not cause
the miss. It hides that the gated branches are slow::

      65.0  134.1 ^ clkbuf_0_align.clock/Y (BUFx16f_ASAP7_75t_SL)
      48.4  326.4 ^ clkbuf_leaf_250_align.clock/Y (BUFx8_ASAP7_75t_SL)
      38.5  364.8 ^ _204265_/GCLK (ICGx2_ASAP7_75t_L)
      28.6  393.4 ^ clkbuf_0__110260_/Y (BUFx16f_ASAP7_75t_SL)
      33.5  426.9 ^ clkbuf_1_0__f__110260_/Y (BUFx16f_ASAP7_75t_SL)
      36.1  463.1 ^ clkbuf_leaf_13__110260_/Y (BUFx12f_ASAP7_75t_SL)
      17.8  480.9 ^ align.row_word_q[156]_reg/CLK (SDFHx1_ASAP7_75t_L)

Six levels of gate tree after the trunk and three levels behind the gate
take 347 ps, where the ungated registers need about 200 ps below the trunk.

Change
------

Before the tree is built, each clock gate's registers are split by location,
by halving the group along its longer side until no group has more than 16
registers. Each group gets a copy of its gate at its center, an
``ICGx4_ASAP7_75t_SL`` with the same clock, enable and test enable, so that
the gate itself drives its registers as a leaf buffer would. The tree builder
is then given the three clock roots alone with ``-clk_nets``, so that it
builds no tree behind any gate. Each copy is the same logic function as its
gate, so the netlist stays equivalent, but no trial ran the equivalence
check.

With ``-clk_nets`` the tree builder moved each scan mux, the driver of its
root, from beside the clock pin to the middle of its tree, which put the 126
um trunk behind the ``BUFx4`` input buffer (44 ps there and 65 ps in the
mux). The trial of the fourth row puts each mux back where the placer left
it once the tree is built.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree buffers
     - Clock gates
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
   * - committed tree (run ``closure-first``)
     - 2,468
     - 335
     - 445.7
     - 109.7
     - not run
     - not run
   * - ``-delay_buffer_derate 0``
     - same tree
     - 335
     - 445.7
     - 109.7
     - not run
     - not run
   * - ``-no_insertion_delay``, no padding
     - not counted
     - 335
     - 480.9
     - 223.3
     - not run
     - not run
   * - gates split by 16, ``-clk_nets``
     - 800
     - 1,278
     - 394.4
     - 99.4
     - not run
     - not run
   * - as above, scan muxes put back
     - 800
     - 1,278
     - 384.5
     - 99.7
     - 272.5
     - 74.4
   * - as above, a ``BUFx16f`` halfway along the trunk
     - 801
     - 1,278
     - 383.8
     - 100.0
     - 266.7
     - 74.5

``-delay_buffer_derate 0`` changed nothing: the delay buffers of the gated
branches come from the latency balancing (CTS-0033), which only
``-no_insertion_delay`` turns off. The gate counts are those of ``core_clk``;
407 gates in all were split into 1,414.

The split tree meets both limits at FF and misses at SS by 34.5 ps of
insertion and 19.7 ps of skew, on estimates that read the committed tree 31
ps and 7 ps high against its routed figures. The skew is measured from the
receive link RAM's clock pin, the earliest sink, to the latest register. The
latest register now sits behind six tree levels, a ``BUFx8`` leaf that takes
62.7 ps to drive four gate copies, and the gate::

      75.3  144.4 ^ clkbuf_0_align.clock/Y (BUFx16f_ASAP7_75t_SL)
      30.1  282.9 ^ clkbuf_5_0_0_align.clock/Y (BUFx12f_ASAP7_75t_SL)
      62.7  345.6 ^ clkbuf_leaf_317_align.clock/Y (BUFx8_ASAP7_75t_SL)
      37.2  382.8 ^ _204401__copy_550/GCLK (ICGx4_ASAP7_75t_SL)
       1.7  384.5 ^ rx_banks.read_data[101]_reg/CLK (SDFHx1_ASAP7_75t_L)

The trunk repeater of the last row stood on the net that the root buffer
shares with the register tree's root, halfway to the register tree's root
buffer, and gained 0.7 ps.

What was not done
-----------------

No trial went on to repair, routing or sign-off, so hold, setup, clock pin
slew and the macro branches were not measured on the split tree. The next
layout pass can take the split with the muxes put back, a larger leaf for the
gate copies, and a trunk buffered on its own net. The ``rx_clk`` trees were
split too, and their lane budgets were not measured.
