Runs
====

One row per run that decided something. Slack is setup WNS at SS in
``func``; hold is with ideal clocks until the tree is built. Overflow is the
global router's total at the stage named. Areas are standard-cell area with
taps aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `hold_depth_sizing <hold_depth_sizing.rst>`_
     - 057877f
     - partition
     - synthesis, depths 16 to 24
     - 
     - 
     - 
     - 
     - 
     - 3,108 to 3,501
   * - `first_placement <first_placement.rst>`_
     - 87bad5c
     - partition
     - global placement
     - +154.2
     - 0
     - +4.7
     - 0
     - not run
     - 3,748
   * - `first_placement <first_placement.rst>`_
     - 87bad5c
     - top
     - global placement
     - +43.5
     - 0
     - +25.0
     - 5,121
     - not run
     - 5,119
   * - `placed_crossings <placed_crossings.rst>`_
     - 20a26be
     - both
     - crossings and structure on the placed netlists
     - 
     - 
     - 
     - 
     - 
     - 
   * - `gated_flops <gated_flops.rst>`_
     - fa535a9
     - top
     - synthesis, flop count by clock
     - 
     - 
     - 
     - 
     - 
     - 
   * - `partition_route_trial <partition_route_trial.rst>`_
     - 8120471 (partition RTL before 62796da)
     - partition
     - detailed route, GDS, whole sign-off run
     - +140.5
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 4,025
   * - `partition_signoff <partition_signoff.rst>`_
     - 9a3bc99
     - partition
     - GDS, whole sign-off run (OPEN on record only, then recorded)
     - +113.3
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 4,131
   * - `partition_hold_margin <partition_hold_margin.rst>`_
     - f8c0750
     - partition
     - GDS, whole sign-off run (PASS, recorded)
     - +113.3
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 4,196
   * - `top_clock_trunk <top_clock_trunk.rst>`_
     - f8c0750
     - top
     - clock trees, padding and repair; global route stopped
     - +50.6 (placement)
     - 0
     - 
     - 1,947 (trial)
     - not run
     - 5,129 (placement)
   * - `top_route <top_route.rst>`_
     - 42ee9eb
     - top
     - global route (overflow kept), detailed route started
     - -651.5 (global route)
     - 
     - -379.5 (global route)
     - 496
     - 
     - 
   * - `top_centre_column <top_centre_column.rst>`_
     - 9c2fa09
     - top
     - global route, stores moved out of the centre column
     - -603.4 (global route)
     - 
     - -319.8 (global route)
     - 689
     - 
     - 
   * - `top_centre_column <top_centre_column.rst>`_
     - df155e1
     - top
     - global route, M6 straps every 8.64 um
     - -623.9 (global route)
     - 
     - -285.3 (global route)
     - 332
     - 
     - 
   * - `top_centre_column <top_centre_column.rst>`_
     - 649874f
     - top
     - GDS, whole sign-off run (FAIL, recorded)
     - -614.7
     - -49,784
     - -199.2 (FF)
     - 332
     - 184 router, 122 deck
     - 6,115
   * - `top_centre_column <top_centre_column.rst>`_
     - 48d04d5
     - top
     - route ECO on the trunk's rule, GDS; routing and drc only
     - not run
     - 
     - not run
     - 332
     - 0 router, 39 deck
     - 6,115
   * - `hold_buffer_classes <hold_buffer_classes.rst>`_
     - d74268b
     - both
     - hold buffers counted by class on the clock-stage top and the final partition
     - 
     - 
     - +10.0 (top), +8.7 (partition, FF)
     - 
     - 
     - 
   * - `mutant_102 <mutant_102.rst>`_
     - 7267984
     - top
     - surviving control mutant traced: equivalent at the ports
     - 
     - 
     - 
     - 
     - 
     - 
   * - `top_register_paths <top_register_paths.rst>`_
     - d74268b
     - top
     - first detailed route, extracted (run A); route ECO stopped
     - -518.5
     - 
     - -137.2
     - 452
     - 0 router
     - 
   * - `top_register_paths <top_register_paths.rst>`_
     - 72ce548
     - top
     - global route (run B)
     - -769.3 (global route)
     - 
     - -276.0 (global route)
     - 362
     - 
     - 
   * - `top_register_paths <top_register_paths.rst>`_
     - 063f4b1
     - top
     - first route of run B to GDS without the ECO, whole sign-off run (FAIL, recorded)
     - -834.3
     - -25,940
     - -203.6 (FF)
     - 362
     - 0 router, 0 deck
     - 6,358
   * - `top_register_paths <top_register_paths.rst>`_
     - c2e08d5
     - top
     - global route of run B's clock database with setup repair on its parasitics
     - -135.1 (after repair), -137.8 (flow stage at fbe53fd, after reroute)
     - -16,203 (after repair)
     - -276.0 (global route)
     - 369
     - 
     - 
   * - `top_register_paths <top_register_paths.rst>`_
     - 172551e
     - top
     - run C, from synthesis to GDS with setup repair at global route, whole sign-off run (OPEN: slack, clocks, electrical)
     - -141.8
     - -3,274
     - -205.5 (FF)
     - 369
     - 0 router, 0 deck
     - 6,365
   * - `release_build <release_build.rst>`_
     - 172551e
     - both
     - release 1.0: make signoff from a clean clone, identical to run C (partition PASS; top FAIL on record, slack, clocks and electrical open)
     - -141.8
     - -3,274
     - -205.5 (FF)
     - 369
     - 0 router, 0 deck
     - 6,365
   * - `top_answer_stage <top_answer_stage.rst>`_
     - 593cd32
     - top
     - run E, third RTL step from synthesis to GDS, whole sign-off run (FAIL: ir, levels, record; slack, clocks, electrical open)
     - -70.4
     - -7,879
     - -135.6 (FF)
     - 332
     - 0 router, 0 deck
     - 6,426
   * - `top_answer_stage <top_answer_stage.rst>`_
     - 593cd32
     - top
     - run F, hold repair at global route on run E's clock database, stopped after 36 minutes without progress
     - 
     - 
     - -183.2 (global route)
     - 
     - 
     - 
   * - `top_clock_balance <top_clock_balance.rst>`_
     - 40af13e with a balance script, not kept
     - top
     - run G, core tree padded on global-route parasitics on run E's clock database, stopped at global route (arrivals 350 ps later, M6 overflow 190 to 705)
     - +0.6 (global route)
     - 
     - -122.9 (global route)
     - 849
     - not run
     - 
   * - `top_trunk_channels <top_trunk_channels.rst>`_
     - 6c41e40
     - top
     - run H, trunk over the partitions, from placement to GDS on run E's floorplan, sign-off checks (slack, clocks, electrical open; see record)
     - -124.0
     - -4,058
     - -73.9 (FF), -103.2 (SS)
     - 299 (global route)
     - 0 router
     - 
   * - `top_ungated_columns <top_ungated_columns.rst>`_
     - eb68942 without its head buffers
     - top
     - run I, ungated top in eight column trees on the trunk's quarters, from the clock stage to GDS on run H's placement, not signed off (one quarter's drop routed round the south edge)
     - -84.1 (own session)
     - 
     - -310.6 (global route)
     - 238 (global route)
     - 0 router
     - 
   * - `top_ungated_columns <top_ungated_columns.rst>`_
     - acda405
     - top
     - run J, a head buffer per column and the slew limit in the constraints, from synthesis to GDS, whole sign-off run recorded (FAIL only on the clocks row left pending; slack and electrical open)
     - -103.0
     - -2,965
     - -94.5 (FF), -31.6 (SS)
     - 277 (global route)
     - 0 router, 0 deck
     - 6,366
   * - `top_ungated_columns <top_ungated_columns.rst>`_
     - 7448775
     - top
     - run K, column drivers moved to the gate row after the tree builder, from the clock stage on run J's placement, stopped at global route (gates 306.9 to 361.6 ps)
     - -280.0 before repair (global route)
     - 
     - -90.4 (global route)
     - 
     - not run
     - 
   * - `top_ungated_columns <top_ungated_columns.rst>`_
     - e5871aa
     - top
     - run L, run J's global route routed again with the descriptor stores' quarter nets on the default rule, not signed off (same detour)
     - -104.5 (own session)
     - 
     - 
     - 277 (global route)
     - 0 router
     - 
   * - `top_clock_eco <top_clock_eco.rst>`_
     - cd0ca4d
     - top
     - run P, the descriptor stores' tree on a row between the SRAMs and shortest-path trunk routes, from placement on run J's synthesis, stopped at global route (gates 294.2 to 361.4 ps, SRAMs to 850.7 ps)
     - -15.4 (global route)
     - 
     - -132.9 (global route)
     - 211 (global route)
     - not run
     - 
   * - `top_clock_eco <top_clock_eco.rst>`_
     - df67058
     - top
     - run Q, run J's global route, detailed route and the clock ECO rerouted in the router's session; sign-off FAIL on routing (10,000 spacing errors), DRC and LVS (7 wires missing from the GDS)
     - -118.6
     - -2,980
     - -71.7 (FF), -30.1 (SS)
     - 277 (global route)
     - 0 router, 10,000 sign-off
     - 
   * - `top_clock_eco <top_clock_eco.rst>`_
     - ca2bdb0
     - top
     - run R, run J's global route, first route, clock ECO pads from its extraction, second route, whole sign-off run recorded (SIGNOFF OPEN on slack and electrical; core skew within 100 ps at every corner)
     - -120.4
     - -2,153
     - -53.3 (FF), -24.3 (SS)
     - 277 (global route)
     - 0 router, 0 deck
     - 6,422
   * - `stop_cancel_build <stop_cancel_build.rst>`_
     - 094a11f
     - partition
     - run S, RTL with the stop cancel and ``HOLD_DEPTH`` 16, from an empty build folder, whole sign-off run recorded (SIGNOFF OPEN on slew at FF, 14 pins on one net)
     - +93.2
     - 0
     - +3.4 (FF), +14.8 (SS)
     - 
     - 0 router, 0 deck
     - 3,802
   * - `stop_cancel_build <stop_cancel_build.rst>`_
     - 094a11f
     - top
     - run S, the same flow as run R from synthesis on the new RTL and partition, first route, clock ECO (711 pads), second route, whole sign-off run recorded (SIGNOFF FAIL on one apb clock pin's slew, now listed; gate outputs within 30 ps and skew within 100 ps at every corner, insertion 622.9 ps)
     - -105.4
     - -3,491
     - -89.8 (FF), -22.2 (SS)
     - 206 (global route)
     - 0 router, 0 deck
     - 6,338
   * - `stray_beat_build <stray_beat_build.rst>`_
     - bd3b295
     - partition
     - run T, link side's frame flag mended, slew margin 20%, the global route stage's own script; whole sign-off run recorded (SIGNOFF PASS)
     - +102.2
     - 0
     - +8.5 (FF), +27.6 (SS)
     - 
     - 0 router, 0 deck
     - 3,809
   * - `stray_beat_build <stray_beat_build.rst>`_
     - 6d12e20
     - top
     - run T, synchronizer first stages moved onto their second stages, apb root buffer; first route, clock ECO (563 pads, target 832.0 ps), second route; not a valid layout (13 first stages left without a clock by the tree builder), sign-off stopped
     - 
     - 
     - 
     - 376 (global route)
     - 0 router
     - 
   * - `stray_beat_build <stray_beat_build.rst>`_
     - 1485e6d
     - top
     - run T's second top, from the clock stage on with the first stages beside their second stages; every register clocked, first route, clock ECO (367 pads, target 668.4 ps), second route; whole sign-off run at ``7f090c6`` (SIGNOFF FAIL only on the clocks row, which matched nothing; slack and electrical open, 1,833 pins over the slew limit)
     - -86.3
     - -3,040
     - -43.3 (FF), -20.3 (SS)
     - 262 (global route)
     - 0 router
     - 
   * - `store_leaf_build <store_leaf_build.rst>`_
     - aa5f822
     - top
     - run U's first route with a repair of slew and capacitance on its extraction (949 buffers) before the second route; the second route started at 63,520 violations and was stopped in its third iteration, and the repair dropped
     - 
     - 
     - 
     - 377 (global route)
     - 26,098 router (stopped)
     - 
   * - `store_leaf_build <store_leaf_build.rst>`_
     - e582a6b
     - top
     - run U, from placement with a leaf buffer above every store's clock pin and repeaters on the apb root wire; first route, clock ECO (368 pads, target 639.4 ps), second route; whole sign-off run recorded at ``8c75949`` (SIGNOFF OPEN on slack and electrical; clock pins within 60 ps; trunk report 601.1 ps insertion at SS)
     - -102.1
     - -1,126
     - -45.3 (FF), -15.2 (SS)
     - 377 (global route)
     - 0 router, 0 deck
     - 6,305
