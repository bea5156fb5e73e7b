First synthesis and the channel count
=====================================

The whole RTL was synthesized with the flow's synthesis stage (Yosys with
``read_slang``, ASAP7 LVT at SS, ABC for 889 ps, clock gates on
``ICGx2_ASAP7_75t_L``) at the planned 64 channels and again at 48, the
smallest setting that the plan allows.

.. list-table::
   :header-rows: 1

   * - ``CHANNELS``
     - Cells
     - Buffers
     - Flip-flops
     - Area with macros (um2)
     - Yosys time
   * - 64
     - 127,133
     - 10,519
     - 24,332
     - 40,500
     - 109 s
   * - 48
     - 116,638
     - 9,506
     - 22,315
     - 39,000
     - 120 s

Report lines, 64 channels (``synth_stat.txt``)::

   127133 4.05E+04 cells
    24332  7.1E+03   DFFHQNx1_ASAP7_75t_L
      442  122.443   ICGx2_ASAP7_75t_L
       16  2.2E+04   fakeram_256x128
        2  550.376   fakeregfile_128x64

Each channel costs about 650 cells, so no setting between 48 and 96 comes
near the planned 50,000 placed instances. ``CHANNELS`` is set to 48, the
nearest, and the planned size is corrected in the specification (section
Size) to about 130,000 placed instances. The bulk lies in the lane layer.

Before this run the deskew FIFOs were cut from 16 words per lane to 4, since
two words of lane skew are ample for a die-to-die link. The lane layer's own
trial synthesis put the 16-word version at 40,870 cells for ``rx_align``
alone.

Not checked in this run: timing with wires, scan, and the SLVT share.
