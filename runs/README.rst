Runs
====

Each row is one run of the flow that decided something. Its record in this
folder gives the report lines and what followed from it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synth-channels``
     - ``0df7001`` to ``6ca4b1b``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 17,430 (64 channels), 15,970 (48)
   * - ``place-first``
     - ``fde195d``
     - detailed placement
     - -62.0 (tx lanes), +34 (core_clk)
     - -7,391.8
     - -8.4
     - not routed
     - not routed
     - 18,183
   * - ``bench-first``
     - ``26d8b5f``, ``fd2cf34``
     - RTL bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
