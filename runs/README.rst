Runs
====

One row for each run of the flow that decided something. Slack is the worst at the slow corner
(setup) and the fast corner (hold) in picoseconds, from the flow's own timing unless the stage
says sign-off. Overflow is global-route overflow, DRC the router's violations, area the
standard-cell area with fill left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis and placement
     - 57c57fe
     - placement
     - 0
     - 0
     - not timed
     - not routed
     - not routed
     - 13,735
     - :doc:`first_synthesis`
   * - first full pass
     - 49b4119
     - GDS
     - +11.8 (sign-off)
     - 0
     - +0.9 (sign-off, shift FF)
     - 0
     - 0
     - 7,259
     - :doc:`first_full_pass`
   * - first whole sign-off
     - f994eed
     - sign-off
     - -0.18 (sign-off)
     - -0.18
     - +11.0 (sign-off)
     - 0
     - 0
     - 7,259
     - :doc:`first_signoff`
   * - second whole sign-off
     - 830e340
     - sign-off
     - +11.0 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0
     - 7,245
     - :doc:`second_signoff`
   * - LVT clock trees
     - 3329903
     - sign-off slack only
     - +24.5 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0
     - 7,201
     - :doc:`second_signoff`
   * - run of record
     - 9b7bed3 (layout of 3329903)
     - sign-off, SIGNOFF PASS
     - +24.5 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0
     - 7,201
     - :doc:`second_signoff`
   * - 63% start, band 7.5 um
     - 73a7ae7 with the band changed
     - global route, stopped
     - -14.1 (placement)
     - -41.5
     - not timed
     - 3 tracks
     - not routed
     - not measured
     - :doc:`starting_utilization`
   * - 63% outline, pin-edge halos (attempt 6)
     - 73a7ae7 with the floorplan changed
     - detailed route
     - +21.2 (route)
     - 0
     - +6.9 (route)
     - 0
     - 0
     - not measured
     - :doc:`starting_utilization`
   * - 63% outline, reset copies (attempt 7)
     - cfc182e
     - global route, stopped
     - +20.2 (clock tree)
     - 0
     - not timed
     - 12 tracks
     - not routed
     - not measured
     - :doc:`starting_utilization`
   * - 63% outline, thinned band (attempt 10)
     - 5095ea5
     - GDS
     - +18.0 (final)
     - 0
     - +12.3 (final)
     - 0
     - 0
     - 7,187
     - :doc:`starting_utilization`
   * - sign-off with --record
     - 033bfe0 (layout of 5095ea5)
     - sign-off, SIGNOFF PASS
     - +19.1 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 7,187
     - :doc:`release_1_0`
   * - release 1.0
     - cd89b5f, clean checkout
     - make signoff, SIGNOFF PASS
     - +19.1 (sign-off)
     - 0
     - +12.0 (sign-off)
     - 0
     - 0
     - 7,187
     - :doc:`release_1_0`
   * - ECO 1, first patch (attempt 1)
     - a31defe with per-flop stitching, placement by every neighbour and the first search
     - GDS, partial sign-off
     - +1.9 (routed DEF)
     - 0
     - +10.7 (routed DEF)
     - 0
     - 0
     - 7,200
     - :doc:`eco1`
   * - ECO 1, cells by their drivers (attempt 2)
     - a31defe with per-flop stitching and the first search
     - GDS
     - +6.7 (routed DEF)
     - 0
     - +10.8 (routed DEF)
     - 0
     - 0
     - not measured
     - :doc:`eco1`
   * - ECO 1, proved decode matches (attempt 4)
     - 66dde59
     - sign-off with --record, SIGNOFF PASS
     - +12.6 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 0
     - 0
     - 7,199
     - :doc:`eco1`
   * - release 1.1 (both levels)
     - 683eb71, clean checkout
     - make signoff, SIGNOFF PASS on both levels
     - +12.6 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 0
     - 0
     - 7,199
     - :doc:`eco1`
   * - 1.6 GHz grade, path reading of release 1.1 at 625 ps
     - 1fd9464 on the 1.1 final layout
     - timing only
     - -57.0 (routed DEF)
     - -3,699
     - +10.5 (routed DEF)
     - 0
     - 0
     - 7,199
     - :doc:`grade_1600`
   * - 1.6 GHz grade, first implementation (attempt 1)
     - c9744db, first with oclk at 1689.2 ps, then at 2/5 of dclk
     - sign-off, SIGNOFF PASS after the oclk fix
     - +6.9 (sign-off)
     - 0
     - +10.1 (sign-off, shift FF)
     - 0
     - 0
     - 7,259
     - :doc:`grade_1600`
   * - 1.6 GHz grade, reviewed spare mix (attempt 2)
     - 6b8126c
     - sign-off with --record, SIGNOFF PASS
     - +23.3 (sign-off)
     - 0
     - +11.8 (sign-off, func FF)
     - 0
     - 0
     - 7,266
     - :doc:`grade_1600`
   * - releases 1.0, 1.1 and 1.2
     - c202959, clean checkout
     - make signoff, SIGNOFF PASS on all three levels
     - +23.3 (sign-off, 1.2)
     - 0
     - +11.8 (sign-off, 1.2)
     - 0
     - 0
     - 7,266
     - :doc:`grade_1600`
   * - ECO 2 in metal, attempt 1: lane terms chained through the lane groups
     - uncommitted map, on the 1.2 final layout
     - detailed routing
     - -108.7 (routed DEF)
     - -177.8
     - +10.9 (routed DEF, func FF)
     - 0
     - 0
     - 7,266
     - :doc:`eco2`
   * - ECO 2, attempt 2: long lanes straight to the OR, reset folded into the toggle
     - uncommitted map
     - detailed routing
     - -20.3 (routed DEF)
     - -27.4
     - +10.9 (routed DEF, func FF)
     - 0
     - 0
     - 7,266
     - :doc:`eco2`
   * - ECO 2, attempt 3: lane 1 straight to the OR, lane 0 split between the centre groups
     - uncommitted map
     - detailed routing
     - -19.8 (routed DEF)
     - -19.8
     - +10.8 (routed DEF, func FF)
     - 0
     - 0
     - 7,266
     - :doc:`eco2`
   * - ECO 2, attempt 4: lane 0's top bit from its first inverter
     - d092565
     - GDS
     - +8.7 (routed DEF)
     - 0
     - +10.8 (routed DEF, func FF)
     - 0
     - 0
     - 7,266
     - :doc:`eco2`
   * - ECO 2, attempt 5: bit 4's read gate beside its flop (review row S4)
     - 766d230
     - sign-off with --record, SIGNOFF PASS
     - +11.5 (sign-off)
     - 0
     - +10.4 (sign-off, func FF)
     - 0
     - 0
     - 7,266
     - :doc:`eco2`
   * - releases 1.0 to 1.3
     - 8172985, clean checkout; 1.3 again at 52b2f0c in the same checkout
     - make signoff: SIGNOFF PASS on 1.0, 1.1 and 1.2, stop at 1.3's first step; 1.3's level then
       SIGNOFF PASS
     - +11.5 (sign-off, 1.3)
     - 0
     - +10.4 (sign-off, 1.3)
     - 0
     - 0
     - 7,266
     - :doc:`eco2`
   * - releases 1.0 to 1.3
     - 094bc10, clean checkout
     - make signoff: SIGNOFF PASS on all four levels
     - +11.5 (sign-off, 1.3)
     - 0
     - +10.4 (sign-off, 1.3)
     - 0
     - 0
     - 7,266
     - :doc:`eco2`
   * - four lanes, trial layout at one bank row (band over the whole strip)
     - d1dd08f with the trial netlist
     - routing
     - +20.6
     - 0
     - +13.2
     - 0
     - 0
     - 4,537 (placement)
     - :doc:`four_lane`
   * - four lanes, first full pass
     - a84d398 with the RTL patch
     - GDS
     - +21.5
     - 0
     - +13.9
     - 0
     - 0
     - 4,583
     - :doc:`four_lane`
   * - four lanes, sign-off
     - e975910
     - sign-off, SIGNOFF FAIL on record alone; then --record, SIGNOFF PASS
     - +23.9 (sign-off)
     - 0
     - +13.5 (sign-off)
     - 0
     - 0
     - 4,583
     - :doc:`four_lane`
   * - releases 1.0 to 1.4
     - 585d32c, clean checkout
     - make signoff: SIGNOFF PASS on all five levels
     - +23.9 (sign-off, 1.4)
     - 0
     - +13.5 (sign-off, 1.4)
     - 0
     - 0
     - 4,583
     - :doc:`four_lane`
   * - low power, first full pass
     - 07c688e
     - sign-off, SIGNOFF FAIL on record alone; own check clock_tree FAIL (dclk skew 61.2 ps)
     - +25.0 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - 7,322
     - :doc:`low_power`
   * - low power, second full pass
     - 8819248 (layout), 688a80f (record)
     - sign-off with --record, SIGNOFF PASS; every own check, floorplan and views check pass
     - +16.6 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 0
     - 0
     - 7,241
     - :doc:`low_power`
   * - releases 1.0 to 1.5
     - a14002a, clean checkout
     - make signoff: SIGNOFF PASS on all six levels
     - +16.6 (sign-off, 1.5)
     - 0
     - +11.5 (sign-off, 1.5)
     - 0
     - 0
     - 7,241
     - :doc:`low_power`
   * - release 1.6, window baselines of 1.1 and 1.5
     - a1e8a39
     - sign-off power and IR over the window: 185.54 and 179.21 mW
     - not run
     - not run
     - not run
     - 0
     - 0
     - not read
     - :doc:`full_load_baseline`
   * - release 1.6, tree T1 (36 sinks, 26 um, skew bound 50 ps)
     - before a5aa0a1, settings in the record
     - final, own check idle_power: 45.07 mW
     - +12.7
     - 0
     - +10.4
     - 0
     - 0
     - not read
     - :doc:`full_load_power`
   * - release 1.6, sizing recovery on T1
     - before a5aa0a1, settings in the record
     - final, own check idle_power: 44.98 mW; not taken
     - +2.4 (ECO stage)
     - 0
     - +12.0
     - 0
     - 0
     - not read
     - :doc:`full_load_power`
   * - release 1.6, tree T2b (75 ps edge, 48 sinks, 32 um)
     - before a5aa0a1, settings in the record
     - final, own checks idle_power 44.30 mW, clock_tree pass (52.0 ps)
     - +15.3
     - 0
     - +10.8
     - 0
     - 0
     - not read
     - :doc:`full_load_power`
   * - release 1.6, trees T3a and T3b (100 ps edge)
     - before a5aa0a1, settings in the record
     - final, own check clock_tree FAIL (87.4 and 80.1 ps skew)
     - +20.1, +8.9
     - 0
     - +8.3, +10.8
     - 0
     - 0
     - not read
     - :doc:`full_load_power`
   * - release 1.6, RTL attempt 1 (seven-row store)
     - before a5aa0a1, patch not kept
     - final, own check idle_power: 43.54 mW
     - +14.3
     - 0
     - +12.1
     - 0
     - 0
     - not read
     - :doc:`full_load_power`
   * - release 1.6, RTL attempt 2
     - before a5aa0a1, patch not kept
     - final, sign-off power 176.70 mW, over the goal
     - +11.8
     - 0
     - +11.6
     - 0
     - 0
     - not read
     - :doc:`full_load_power`
   * - release 1.6, first full pass (RTL attempt 3)
     - a5aa0a1 (layout), fe43154 (record)
     - sign-off with --record, SIGNOFF PASS; every own check, floorplan and views check pass
     - +22.4 (sign-off)
     - 0
     - +5.6 (sign-off, shift FF)
     - 0
     - 0
     - 7,210
     - :doc:`full_load_power`
   * - releases 1.0 to 1.6
     - fe43154, clean checkout
     - make signoff: SIGNOFF PASS on all seven levels
     - +22.4 (sign-off, 1.6)
     - 0
     - +5.6 (sign-off, 1.6)
     - 0
     - 0
     - 7,210
     - :doc:`full_load_power`
   * - release 1.7, first synthesis of a draft RTL
     - before 4e3132d, draft not kept
     - floorplan: 6,259 um2 of cells, over what the die goal allows at 63%
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 6,259 (synthesis)
     - :doc:`table_parity`
   * - release 1.7, first synthesis and first full pass (release 1.6's grid)
     - 4e3132d, outline frozen as in d5ce121
     - final; sign-off power and IR: 181.08 mW, IR FAIL (3.19% VDD, 3.40% VSS)
     - +15.5
     - 0
     - +10.0
     - 0
     - 0
     - not read
     - :doc:`table_parity`
   * - release 1.7, mesh at 20.8 um
     - 4e3132d, settings as in d5ce121 without the M7 offset
     - final; sign-off power and IR: 180.93 mW, IR FAIL (3.17% VDD, 3.11% VSS)
     - +15.5
     - 0
     - +7.7
     - 0
     - 0
     - not read
     - :doc:`table_parity`
   * - release 1.7, M7 straps centred
     - 4e3132d with d5ce121's settings
     - final; sign-off power and IR: 181.23 mW, IR pass (2.01% VDD, 2.22% VSS)
     - +14.6
     - 0
     - +12.0
     - 0
     - 0
     - not read
     - :doc:`table_parity`
   * - release 1.7, release layout (fitter fix of 11081d3)
     - 115c3ca (layout), ce7b81e (record)
     - sign-off with --record, SIGNOFF PASS; every own check, floorplan and views check pass
     - +14.0 (sign-off)
     - 0
     - +9.9 (sign-off, shift FF)
     - 0
     - 0
     - 7,567
     - :doc:`table_parity`
   * - release 1.7, pins spread as in release 1.0 (not kept)
     - e6b5366 (layout and record run, record not kept)
     - sign-off with --record, SIGNOFF PASS; own check clock_tree FAIL (62.1 ps dclk skew at SS)
     - +22.3 (sign-off)
     - 0
     - +9.8 (sign-off, func FF)
     - 0
     - 0
     - 7,539
     - :doc:`table_parity`

   * - all releases, apply repair, first pass
     - 27fa7e7 with 68a4a2b's flow
     - final; release 1.0 sign-off electrical FAIL (port buffers of wave_hold and wave_valid
       removed), release 1.3's metal change stopped (net of the old layout missing), release 1.7
       left 3 router violations
     - +13.5 (release 1.0)
     - 0
     - +12.0 (release 1.0, func FF)
     - 0
     - 3 (release 1.7)
     - not read
     - :doc:`apply_holds`
   * - all releases, apply repair, port buffers kept
     - 6bb306d to 57c3f80
     - final; release 1.3 from synthesis with 1 track of overflow let through, release 1.2 after
       via closures; sign-off slack, electrical and clocks pass on 1.0 to 1.5
     - +10.0 to +31.2 (flow, SS)
     - 0
     - +8.7 to +13.1 (flow, FF)
     - 1 track (release 1.3)
     - 0
     - not read
     - :doc:`apply_holds`
   * - release 1.0, apply repair, clean sign-off of record
     - e374def (layout and record)
     - sign-off with --record, SIGNOFF PASS; every own check, floorplan and views check pass
     - +26.2 (sign-off)
     - 0
     - +13.1 (sign-off, func FF)
     - 0
     - 0
     - 7,170
     - :doc:`apply_holds`
   * - release 1.1, apply repair, clean sign-off of record
     - e374def (layout and record)
     - sign-off with --record, SIGNOFF PASS; every own check, floorplan and views check pass
     - +5.7 (sign-off)
     - 0
     - +8.0 (sign-off, func FF)
     - 0
     - 0
     - 7,181
     - :doc:`apply_holds`
   * - release 1.2, apply repair, clean sign-off of record
     - e374def (layout and record)
     - sign-off with --record, SIGNOFF PASS; every own check, floorplan and views check pass
     - +21.5 (sign-off)
     - 0
     - +9.0 (sign-off, shift FF)
     - 0
     - 0
     - 7,291
     - :doc:`apply_holds`
   * - release 1.3, apply repair, clean sign-off of record
     - e374def (layout and record)
     - sign-off with --record, SIGNOFF PASS; every own check, floorplan and views check pass
     - +15.3 (sign-off)
     - 0
     - +10.6 (sign-off, func FF)
     - 1 track on 1 edge (let through)
     - 0
     - 7,303
     - :doc:`apply_holds`
   * - release 1.4, apply repair, clean sign-off of record
     - e374def (layout and record)
     - sign-off with --record, SIGNOFF PASS; every own check, floorplan and views check pass
     - +31.7 (sign-off)
     - 0
     - +7.9 (sign-off, shift FF)
     - 0
     - 0
     - 4,560
     - :doc:`apply_holds`
   * - release 1.5, apply repair, clean sign-off of record
     - e374def (layout and record)
     - sign-off with --record, SIGNOFF PASS; every own check, floorplan and views check pass
     - +14.8 (sign-off)
     - 0
     - +10.0 (sign-off, func FF)
     - 0
     - 0
     - 7,247
     - :doc:`apply_holds`
   * - release 1.6, apply repair, clean sign-off of record
     - e374def (layout and record)
     - sign-off with --record, SIGNOFF PASS; every own check, floorplan and views check pass
     - +14.1 (sign-off)
     - 0
     - +11.0 (sign-off, shift FF)
     - 0
     - 0
     - 7,243
     - :doc:`apply_holds`
   * - release 1.7, apply repair, clean sign-off of record
     - e374def (layout and record)
     - sign-off with --record, SIGNOFF PASS; every own check, floorplan and views check pass
     - +19.5 (sign-off)
     - 0
     - +10.2 (sign-off, func FF)
     - 0
     - 0
     - 7,554
     - :doc:`apply_holds`
