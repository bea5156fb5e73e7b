Run cts-fifth: a core_clk tree inside its insertion budget
===========================================================

Seventeen trials of the clock tree stage on the placed database of run
``closure-second``, each a copy of ``flow/cts.tcl`` with the clock gates
split as in run ``cts-gate-split``, run on 4 threads and timed with
``flow/clock_report.tcl`` on the placement estimates, the clock wires on M5.
None of them is in the flow yet, and none was routed. The split tree of run
``cts-gate-split`` reads 384.5 ps of insertion and 99.7 ps of skew at SS
when you build it again, the figures of that run to the tenth.

Cause
-----

Two things held the split tree above 350 ps. The first is the tree
builder's sink clustering. It puts each leaf cluster under the last level
of its H-tree, and that level drives up to fifteen leaf buffers spread
over about 110 um. At SS the wire, not the driver, sets that stage: a
``BUFx16f`` or a ``BUFx24`` in place of the ``BUFx12f`` left the stage at
62 ps and its slew at 120 ps, and the larger buffers made every other level
slower. The second is the buffer that the tree builder puts ahead of the
register tree's root, beside that root, so that the trunk ends at two points
and the registers pass one more level than the clock gates::

      58.7  106.3 ^ clkbuf_0_align.clock/A (BUFx16f_ASAP7_75t_SL)
      46.0  289.4 ^ clock_split_2_buffer/A (BUFx16f_ASAP7_75t_SL)
      36.9  326.3 ^ _204401__copy_597/CLK (ICGx4_ASAP7_75t_SL)
      37.0  363.3 ^ rx_banks.read_data[71]_reg/CLK (SDFHx1_ASAP7_75t_L)

The latest sinks sit behind a few branch nets that reach from the logic
band into the channels between the south banks, 100 to 150 um of wire with
up to sixteen loads.

Change
------

The tree is built as follows.

#. Each clock gate's registers are split by location into groups of at
   most 16 registers and at most 40 um across (half-perimeter), one
   ``ICGx4_ASAP7_75t_SL`` copy a group. The span limit adds 49 copies to
   the split of run ``cts-gate-split``. Without it, 15 copies drove
   registers up to 79 um apart and read over 50 ps at SS.
#. The tree builder runs on the three root nets with no sink clustering,
   so that the H-tree drives the registers and the gate copies directly.
#. The buffer ahead of the register tree's root is removed, and that root
   stands beside the clock gate tree's root at the end of the trunk.
#. Each macro hangs one level above its nearest leaf buffer, and each lane
   group's branch buffer one level above its nearest leaf, since the leaf
   nets of this tree drive registers directly.
#. Two rounds of ``mend_clock_pins`` at 45 ps, then one round that halves
   every branch net with more than 8 loads, more than 80 um of extent or a
   slew above 40 ps. Each part but the nearest gets a copy of the branch
   buffer, halfway between it and the part, fed from the branch buffer's
   own input, so that every sink keeps its depth.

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
   * - split tree of run ``cts-gate-split``, built again
     - 800
     - 1,278
     - 384.5
     - 99.7
     - 272.5
     - 74.4
   * - gate leaves of 8 within 50 um
     - 612
     - 1,278
     - 382.7
     - 98.5
     - 274.5
     - 76.9
   * - as above, ``BUFx16f`` and ``BUFx24`` in the buffer list
     - 612
     - 1,278
     - 414.0
     - 113.4
     - 311.9
     - 99.2
   * - gate leaves of 8, ``BUFx16f`` tree levels and root buffer
     - 612
     - 1,278
     - 388.7
     - 99.4
     - 282.0
     - 78.4
   * - no sink clustering
     - 931
     - 1,278
     - 365.7
     - 82.3
     - not run
     - not run
   * - as above, gate groups within 30 um, lane branches one level up
     - 861
     - 1,407
     - 371.4
     - 87.3
     - not run
     - not run
   * - as above, leaf nets split by count and span
     - 1,184
     - 1,407
     - 393.3
     - 109.1
     - not run
     - not run
   * - gate groups within 40 um, two mending rounds at 45 ps
     - 878
     - 1,327
     - 363.3
     - 79.2
     - not run
     - not run
   * - as above, ``-no_obstruction_aware``
     - 876
     - 1,327
     - 363.3
     - 79.2
     - not run
     - not run
   * - slow nets halved in three rounds
     - 1,328
     - 1,327
     - 443.8
     - 143.1
     - not run
     - not run
   * - slow nets halved where the input is fast, four rounds
     - 1,011
     - 1,327
     - 389.8
     - 90.7
     - not run
     - not run
   * - ``-distance_between_buffers 100``
     - 711
     - 1,327
     - 1,399.6
     - 1,174.6
     - not run
     - not run
   * - mending rounds, then slow branch nets halved once
     - 910
     - 1,327
     - 358.0
     - 75.0
     - 256.8
     - 57.0
   * - as above, two rounds of each
     - 931
     - 1,327
     - 362.1
     - 82.5
     - not run
     - not run
   * - branch nets cut into parts of 8 loads
     - 910
     - 1,327
     - 358.0
     - 75.0
     - not run
     - not run
   * - as above, also by count and extent
     - 1,009
     - 1,327
     - 356.3
     - 73.3
     - not run
     - not run
   * - register root fed from the trunk, macros one level up
     - 1,003
     - 1,327
     - 355.9
     - 62.3
     - 252.8
     - 48.2
   * - as above, register root beside the clock gate root
     - 1,003
     - 1,327
     - 341.2
     - 61.4
     - 239.9
     - 48.0

The tree buffer and clock gate counts are those of ``core_clk`` as
``flow/clock_report.tcl`` gives them. The last tree meets both limits at SS
and FF::

   insertion         341.2      350.0  pass    rx_banks.read_data[64]_reg/CLK
   skew, late         61.4       80.0  pass    rx_queue_manager.rx_link.macro/rclk to rx_banks.read_data[64]_reg/CLK
   insertion         239.9      350.0  pass    rx_banks.read_data[64]_reg/CLK
   skew, late         48.0       80.0  pass    rx_queue_manager.rx_link.macro/rclk to rx_banks.read_data[64]_reg/CLK

Its latest register, split by the levels of the specification's insertion
budget (section Insertion budget of ``core_clk``), at SS:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells on the path
     - Measured (ps)
     - Budget (ps)
   * - Trunk
     - input buffer, scan mux, root buffer, 124 um of wire, tree root buffer
     - 136.7
     - 110
   * - Distribution to the clock gates
     - four branch buffers
     - 125.4
     - 70
   * - Leaf of the clock gate tree
     - one ``BUFx16f`` with 105 um of wire to six gate copies
     - 42.8
     - 30
   * - Clock gate
     - ``ICGx4`` with its wire
     - 36.3
     - 30
   * - Behind the gate
     - none
     - 0
     - 55
   * - Balancing delay buffers
     - none
     - 0
     - 0
   * - Total
     -
     - 341.2
     - 295

The latest register without a clock gate reads 322.1 ps, and the earliest
sink is the receive link RAM at 279.8 ps. Every receive and transmit lane
stays within its 50 ps spread at SS and FF on these estimates (worst 27.5
ps, transmit lane 0 at SS). The transmit groups took 7 delay cells each, as
before.

Files
-----

``runs/cts-fifth/cts.diff`` is the last trial's change to ``flow/cts.tcl``,
and ``runs/cts-fifth/clone.tcl`` and ``runs/cts-fifth/clock_split.tcl`` are
the scripts that it sources: the gate split and the branch net split. They
are kept with this record for the next layout pass and are not part of the
flow.

What failed or was not checked
------------------------------

The clock pins do not all meet 50 ps. The stage's own ``mend_clock_pins``
found 4 nets over 50 ps and copied their leaves, but a new timing session on
the saved tree reads 21 clock pins of gate copies over 50 ps at SS (worst
55.6 ps), where the tree of run ``cts-gate-split`` reads 141 (worst 69.5
ps). The stage reconnects its leaf copies through odb, and the estimates in
the stage do not follow those nets, so it judges slews on stale wires. The
tree roots' inputs read 96 ps at SS.

No trial went on to repair, routing or sign-off. Hold at FF, above all at
the macros, which now hang one level lower than the specification states,
was not measured, nor setup. The equivalence of the split netlist was not
checked: each copy takes the clock, enable and test enable nets of its
gate, which the split script connects by name, but no proof was run. The
per-lane figures and the clock figures rest on placement estimates and on
the typical-only macro models, so they are estimates.
