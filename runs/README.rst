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
   * - ``cts-trials``
     - ``d475723`` to ``6548326``
     - clock tree, placement estimates
     - 
     - 
     - 
     - not routed
     - not routed
     - 
   * - ``route-first``
     - ``e7fb4b2``
     - GDS and whole sign-off run
     - +12.8 (setup met)
     - 0.0
     - -36.1 (FF, 1,228 endpoints)
     - 0
     - 0 (detailed router), drc check passes
     - 19,889
   * - ``route-second``
     - ``063070e``, ``60ff213``
     - GDS and whole sign-off run
     - +10.1 (setup met)
     - 0.0
     - -41.0 (FF, 1,324 endpoints)
     - 0
     - 0 (detailed router), drc check passes
     - 19,917
   * - ``route-third``
     - ``cc45b57``
     - GDS and whole sign-off run
     - +5.9 (setup met)
     - 0.0
     - -15.7 (FF, 62 endpoints)
     - 0
     - 0 (detailed router), drc check passes
     - 20,718
   * - ``clean-rebuild``
     - ``be5ba20``
     - ``make signoff`` from a clean checkout
     - +5.9 (setup met)
     - 0.0
     - -15.7 (FF, 62 endpoints)
     - 0
     - 0 (detailed router), drc check passes
     - 20,718 (bit for bit as ``route-third``)
   * - ``closure-first``
     - ``5097d25``
     - GDS, own checks and a partial sign-off run
     - setup met
     - 0.0
     - -1.1 (FF, 11 endpoints)
     - 0
     - 0 (detailed router)
     - 19,406.9
   * - ``closure-second``
     - ``b59df6c``
     - ``make signoff`` from a clean checkout, ECO stage in the chain
     - +9.4 (setup met)
     - 0.0
     - +3.6 (SS; +4.1 at FF)
     - 0
     - 0 (ECO router); drc and routing checks fail on the dropped patches
     - 19,424.6
   * - ``closure-third``
     - ``32ce134``
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +9.4 (setup met)
     - 0.0
     - +3.6 (SS; +4.1 at FF)
     - 0
     - 0
     - 19,424.6
   * - ``cts-gate-split``
     - ``b59df6c``
     - clock tree trials, placement estimates
     - 
     - 
     - 
     - not routed
     - not routed
     - 
   * - ``cts-fifth``
     - ``b59df6c`` (placed database), trial scripts in ``runs/cts-fifth``
     - clock tree trials, placement estimates
     - 
     - 
     - 
     - not routed
     - not routed
     - 
   * - ``next-pass-grt``
     - branch ``next-pass``, ``3fdfba9``
     - global routing
     - -17.4 (func at SS)
     - 
     - -35.3 (shift at FF)
     - 0
     - not routed
     - 
   * - ``closure-fourth``
     - branch ``next-pass`` to ``d268ee6``; closing run ``2af55f6``
     - ``make signoff`` from a clean checkout, SIGNOFF PASS, every own check passing
     - +14.7 (setup met)
     - 0.0
     - +4.9 (FF; +6.2 at SS)
     - 0
     - 0
     - 19,199.0
   * - ``capture-trials``
     - ``e4962e3``, on the placed database of ``closure-fourth``
     - tree stages; trial 2 to global routing
     - 0.0 (func at SS, global routes)
     - 0.0
     - +9.0 (func at FF, global routes)
     - 0
     - not routed
     - 
   * - ``capture-first``
     - ``e4962e3``
     - views, after the ECO
     - +9.8 (func at SS); receive pins +98.7, a miss
     - 0.0
     - +5.0 (FF)
     - 0
     - 0
     - 19,142.1
   * - ``capture-second``
     - ``3e2d6a1``
     - views, after the ECO
     - +12.4 (func at SS); receive pins +130.0
     - 0.0
     - +5.1 (FF)
     - 0
     - 0 from the router; ``signoff`` routing check failed on 3 corner
       spacing markers
     - 19,136.0
   * - ``capture-third``
     - ``23ab38f``
     - ECO, on the routed database of ``capture-second``
     - +12.4 (func at SS)
     - 0.0
     - +4.5 (FF)
     - 0
     - 0 from the router and 0 corner markers from its rule checker;
       ``signoff`` not run
     - 
   * - ``closure-fifth``
     - ECO from ``1fd57df`` on the routed database of ``capture-second``;
       closing run ``b412845``
     - ``make signoff`` from a clean checkout, SIGNOFF PASS, every own check
       passing
     - +12.4 (setup met); receive pins +130.0
     - 0.0
     - +4.5 (FF; +28.5 at SS)
     - 0
     - 0
     - 19,136.0
   * - ``receive-pins-first``
     - ``f028333``, on the build of ``closure-fifth``
     - ``make receive-pins`` alone, PASS
     - receive pins +130.0 (SS)
     - 
     - receive pins +129.2 (SS)
     - 
     - 
     - 
   * - ``sync-lock-first``
     - ``fcce724`` to ``984927d``, release 1.2's RTL from an empty folder
     - the ECO stage, whose router was stopped for memory
     - +0.02 (global routes), -1.19 (routed, extracted)
     - 0.0 (global routes)
     - +10.2 (FF, global routes)
     - 0
     - 0 after detailed routing
     - 20,071.9 (global routing)
   * - ``closure-sixth``
     - ``f1c9d01``, release 1.2's RTL from an empty folder
     - the final database; ``signoff run`` failed rtl and rebuilt
     - +0.06 (global routes), +11.63 (routed, extracted)
     - 0.0 (global routes)
     - +10.1 (FF, global routes), -0.17 (``rx_clk_b``, FF, routed)
     - 0
     - 0 after detailed routing
     - 20,077.3 (global routing)
   * - ``closure-seventh``
     - ``f1c9d01``, release 1.2's RTL from an empty folder; closing run
       ``69edaa1``
     - ``make signoff``, SIGNOFF PASS, every own check passing
     - +9.9 (setup met); receive pins +128.3
     - 0.0
     - +5.7 (FF; +21.4 at SS)
     - 0
     - 0
     - 20,079.8

Release 1.2 is commit ``69edaa1``, with the layout of run
``closure-seventh``. ``release-1.2.rst`` is its release note.

Release 1.1 is commit ``2a20b71``, with the layout of run
``closure-fifth``. ``release-1.1.rst`` is its release note.

Release 1.0 is commit ``dd3bd9f``, with the layout of run
``closure-fourth``. ``release-1.0.rst`` is its release note.

The per-lane skew report that chip integration receives is
``closure-seventh-lane-skew.rst`` for run ``closure-seventh``,
``closure-fifth-lane-skew.rst`` for run ``closure-fifth``,
``closure-fourth-lane-skew.rst`` for run ``closure-fourth``,
``closure-second-lane-skew.rst`` for runs ``closure-second`` and
``closure-third`` (both runs give the same report),
``closure-first-lane-skew.rst`` for run ``closure-first``,
``route-third-lane-skew.rst`` for runs ``route-third`` and ``clean-rebuild``
(both runs give the same report),
``route-second-lane-skew.rst`` for run ``route-second`` and
``route-first-lane-skew.rst`` for run ``route-first``.

