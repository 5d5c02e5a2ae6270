Runs
====

One line per run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 30 ps setup uncertainty and ideal clocks
before the clock tree. Area is the standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - first synthesis
     - 9ed1cf1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 91,305
     - 12,356
     - ``first_synthesis.rst``
   * - first placement
     - 9ed1cf1
     - global placement and resizing
     - -277
     - -24.0
     - -8.7
     - not run
     - not run
     - 91,239
     - 12,652
     - ``first_placement.rst``
   * - second placement, scan flops
     - ea15b94
     - global placement
     - -176
     - -6.77
     - -8.5
     - not run
     - not run
     - 94,827
     - 14,299
     - ``second_placement.rst``
   * - second placement, setup repair with ideal clocks
     - ea15b94
     - placement repair
     - -52.5
     - -0.15
     - not run
     - not run
     - not run
     - 94,844
     - 14,302
     - ``second_placement.rst``
   * - third placement, carry-select row add, chains stitched
     - 2e57ddc
     - global placement
     - -244
     - -9.88
     - not run
     - not run
     - not run
     - 95,068
     - 14,397
     - ``third_placement.rst``
   * - third placement, setup repair with ideal clocks
     - 2e57ddc
     - placement repair
     - +0.1
     - 0.00
     - not run
     - not run
     - not run
     - 95,103
     - 14,405
     - ``third_placement.rst``
   * - first clock tree, chains in location order
     - 2e57ddc
     - clock tree and repair
     - -4.2
     - 
     - -95.2
     - not run
     - not run
     - 
     - 
     - ``first_clock_tree.rst``
   * - first clock tree, chains reordered by leaf clock net
     - 514eff5
     - clock tree and repair
     - -0.5
     - 
     - +9.2
     - not run
     - not run
     - 
     - 
     - ``first_clock_tree.rst``
   * - first routing, global route and repair
     - 514eff5
     - global routing
     - +0.2
     - 0.00
     - +10.0
     - 0
     - not run
     - 111,621
     - 16,015
     - ``first_routing.rst``
   * - second routing, global route with layer adjustments and repair
     - 7b5bda9
     - global routing
     - +0.0
     - 0.00
     - +10.0
     - 0
     - not run
     - 111,794
     - 16,050
     - ``second_routing.rst``
   * - second routing, detailed route stopped after its first iteration, sign-off (extracted, SS setup, FF hold)
     - 7b5bda9, router end iteration 0
     - GDS and whole sign-off run
     - -53.8
     - -0.81
     - -4.0
     - 0
     - 31,618 (router), 17 rules (deck)
     - 111,794
     - 16,050
     - ``second_routing.rst``
   * - clock tree again with the mended scan scripts (side run)
     - 7cfb158
     - clock tree and repair
     - +0.1
     - 0.00
     - +10.0
     - not run
     - not run
     - 
     - 
     - ``second_routing.rst``
   * - third routing, whole flow, clock tree and repair (placement density 0.50, chains by clock arrival)
     - 5066c2b
     - clock tree and repair
     - -52.1
     - -0.33
     - +5.7
     - not run
     - not run
     - 106,303
     - 15,563
     - ``third_routing.rst``
   * - third routing, global route and setup repair
     - 5066c2b
     - global routing
     - -326.6
     - -9.70
     - -105.9 (before hold repair)
     - 0
     - not run
     - 
     - 
     - ``third_routing.rst``
   * - third routing, second clock tree (SRAM clock fix) and repair
     - 48a07da
     - clock tree and repair
     - -50.3
     - -0.26
     - +5.8
     - not run
     - not run
     - 
     - 
     - ``third_routing.rst``
   * - third routing, second global route (M4 to M7 at 0.10) and setup repair
     - 48a07da
     - global routing
     - -95.3
     - -0.75
     - -45.3 (before hold repair)
     - 0
     - not run
     - 
     - 
     - ``third_routing.rst``
   * - third routing, global route run to its end with hold repair
     - e0051ba
     - global routing
     - -95.3
     - -0.75
     - -28.4
     - 0
     - not run
     - 108,542
     - 
     - ``third_routing.rst``
   * - third routing, detailed route (first iteration), fill, GDS and sign-off
     - d245544
     - GDS, ``signoff run``
     - -107.7
     - -1.75
     - -36.8 (FF)
     - 0
     - 29,785 (router), 592 (deck, sampled)
     - 108,542
     - 15,752
     - ``third_routing.rst``
   * - register names at synthesis (side runs)
     - d245544
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 96,456
     - 
     - ``register_names.rst``
   * - statistics adder in 4-bit blocks (side run, taken back)
     - 06e7742
     - global placement and resizing
     - -215.8
     - -14.76
     - not run
     - not run
     - not run
     - 93,362
     - 14,197
     - ``adder_blocks.rst``
   * - fourth routing, synthesis keeping the RTL's registers, placement and resizing
     - d245544 settings, f7abdce
     - global placement and resizing
     - -98.8
     - -5.33
     - not run
     - not run
     - not run
     - 94,869
     - 14,347
     - ``fourth_routing.rst``
   * - fourth routing, clock tree and repair
     - f7abdce
     - clock tree and repair
     - -3.7
     - 
     - +6.5
     - not run
     - not run
     - 104,490
     - 
     - ``fourth_routing.rst``
   * - fourth routing, global route and repair
     - f7abdce
     - global routing
     - -16.5
     - -0.13
     - +10.0
     - 0
     - not run
     - 
     - 
     - ``fourth_routing.rst``
   * - fourth routing, detailed route to the end (five iterations), fill, GDS and sign-off (extracted, SS setup, FF hold)
     - 239d6d8
     - GDS, ``signoff run``
     - -36.7
     - -0.67
     - -2.4 (FF)
     - 0
     - 0 (router), deck passes (sampled)
     - 
     - 15,484
     - ``fourth_routing.rst``
   * - ECO stage on the fourth run's routed database, route in a session of its own
     - e5551f0
     - ECO repair, detailed route stopped
     - +10.4 (ECO extraction)
     - 0.0
     - +10.0
     - 
     - 1,235,610 at 30% of the first iteration, stopped
     - 
     - 
     - ``fifth_routing.rst``
   * - tree trial on the fourth placement: gate copies by location, bounded leaf clusters, balanced levels, SRAM clock buffers
     - f4cb478 (before commit)
     - clock tree
     - -1.0
     - 
     - +7.9
     - 
     - 
     - 
     - 
     - ``fifth_routing.rst``
   * - branch balancing after the tree (three versions, not adopted)
     - not committed
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``fifth_routing.rst``
   * - slice fences, two boxes and one box a slice (not adopted)
     - not committed
     - placement (legalization failed, then global placement diverged)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``fifth_routing.rst``
   * - fifth routing, tree and global routing on the fourth placement
     - f4cb478
     - global routing
     - -5.7
     - 
     - +8.4 (SRAM inputs)
     - 0
     - not run
     - 
     - 
     - ``fifth_routing.rst``
   * - CI flow in its own folder, placement neither timing- nor routability-driven (clean-clone CI)
     - 64668f4
     - global placement, chains stitched
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 96,581
     - 15,607
     - ``ci_time.rst``
   * - Vt ECO, development run with a goal of 85% RVT, on the clock-tree database of the sixth routing run (placement parasitics)
     - 6fbf8a1 (swap), 2d7a165 (check)
     - clock tree, swap and ``func`` check at SS
     - +9.5
     - 
     - +8.2
     - not run
     - not run
     - 
     - 
     - ``vt_eco.rst``
   * - Vt ECO on the closed database of the sixth routing run (goal 36%, no cell swapped), flow's extraction
     - 37a4448
     - ECO swap, checks, write, Vt script and GDS; its sign-off not run
     - +18.0
     - 
     - +8.3 (FF)
     - not run
     - not run
     - 103,681
     - 15,568
     - ``vt_eco.rst``
   * - sixth routing, whole flow from the deferred-carry RTL, clock tree and global routing
     - 84b6a8b
     - global routing
     - +19.4
     - 0.0
     - +9.9
     - 0
     - not run
     - 95,164 (synthesis)
     - 
     - ``sixth_routing.rst``
   * - sixth routing, detailed route, ECO stage with a full route, fill, GDS and sign-off (extracted, SS setup, FF hold)
     - 84b6a8b
     - GDS, ``signoff run``
     - +18.0
     - 0.0
     - +8.3 (FF)
     - 0
     - 0 (router), deck passes
     - 103,681
     - 15,568
     - ``sixth_routing.rst``
   * - seventh routing A, ECO stage with slew margin and fanout limit 64 on the sixth run's detailed route
     - 2ff1b8a
     - GDS, flow's final report
     - -41.0
     - -0.76
     - -2.4 (flow, SS and FF)
     - 0
     - 0 (router)
     - 
     - 
     - ``seventh_routing.rst``
   * - seventh routing B, ECO stage with slew margin alone; release run (block), record run (Vt ECO)
     - e899ee8, runs on 2b0aaa7
     - GDS, ``signoff run --release``
     - +18.2
     - 0.0
     - +1.2 (FF)
     - 0
     - 0 (router), deck passes
     - 103,784
     - 15,579
     - ``seventh_routing.rst``
   * - Vt ECO on the seventh run's closed database, record run
     - 2b0aaa7
     - GDS, ``signoff run --record``
     - +5.2
     - 0.0
     - +5.5 (FF)
     - 0
     - 0 (router), deck passes
     - 103,784
     - 
     - ``vt_eco.rst``
   * - eighth routing A, ECO second round with a 10% margin and the untouched wires kept
     - 
     - detailed route, stopped in its first iteration
     - +18.2 (repair session)
     - 0.0
     - +10.0 (repair session)
     - 0
     - 1,284,435 at 30% of the first iteration
     - 
     - 
     - ``eighth_routing.rst``
   * - eighth routing B, ECO second round with a 20% margin and a new route of the block; record and release runs (block and Vt ECO)
     - 82b1baf, runs on 181bd63
     - GDS, ``signoff run --release``
     - +18.3
     - 0.0
     - +10.6 (flow, SS and FF)
     - 0
     - 0 (router), deck passes
     - 103,887
     - 15,594
     - ``eighth_routing.rst``
   * - Vt ECO on the eighth run's closed database, record and release runs
     - 181bd63
     - GDS, ``signoff run --release``
     - +5.9
     - 0.0
     - +9.5 (FF)
     - 0
     - 0 (router), deck passes
     - 103,887
     - 
     - ``vt_eco.rst``
   * - ninth routing, ECO second round with the clock group balance; record run (block); Vt ECO stopped
     - 9cfb301, record run on b1f55ff
     - GDS, ``signoff run --record``
     - +4.5 (flow)
     - 0.0
     - +10.7 (flow, SS and FF)
     - 0
     - 0 (router)
     - 106,339 (own count)
     - 
     - ``ninth_routing.rst``
   * - Vt ECO on the ninth run's closed database, side inputs searched for failures with no other suspect; record run
     - eeadd10
     - GDS, ``signoff run --record``
     - +4.5
     - 0.0
     - +7.9 (FF)
     - 0
     - 0 (router), deck passes
     - 
     - 15,825
     - ``vt_eco.rst``
   * - clean rebuild on a new machine, ``make signoff`` from a clean clone on an empty build folder; stopped at the ECO stage
     - e4fe587
     - detailed routing
     - +19.4 (global routing)
     - 0.0
     - +9.9 (global routing)
     - 0
     - 0 (router)
     - 95,164 (synthesis)
     - 
     - ``clean_rebuild.rst``
   * - ECO stage's first round with the untouched wires kept, two trials on the clean rebuild's route (scratch copy)
     - e4fe587, scripts changed outside the repository
     - detailed route, stopped in its first iteration
     - +20.3 (repair session)
     - 0.0
     - +10.0 (repair session)
     - 
     - 3,153,225 after the first iteration (first trial); 1,001,201 at 30% (second)
     - 
     - 
     - ``clean_rebuild.rst``
   * - tenth routing: ``make signoff --record`` from a clean clone on the kept stages; ECO stage with its extraction in a session of its own and the untouched wires kept; stopped in the first round's route (third iteration), which could not end within the session
     - 8aa1cb0 (stages up to detailed routing from f7d02c4, same inputs)
     - ECO stage, first round's detailed route
     - +20.3 (repair session)
     - 0.0
     - +10.0 (repair session)
     - 0
     - 7,659 after the first iteration, 3,451 after the second (full route: 29,826 and 3,425)
     - 
     - 
     - ``tenth_routing.rst``
   * - eleventh routing, first run: ``make signoff --record`` from a clean clone on the kept stages; both ECO rounds run one repair with the clock balance and accept a route at the sign-off's limits; whole-block routes
     - 7524115 (stages up to detailed routing from f7d02c4, same inputs)
     - ECO stage, second round's route, stopped after 7 minutes
     - +3.7 (first round's route, extracted)
     - 0.0
     - +3.3 (first round's route, extracted)
     - 0
     - 0 after the first round's route (2 h 14 min)
     - 
     - 
     - ``eleventh_routing.rst``
   * - eleventh routing, second run: as the first, with repeaters on wires over 150 um and the clock balance only while the skew is over the limit
     - 2034a41
     - ECO stage, second round's route, stopped in its second iteration
     - -16.2 (first round's route, extracted)
     - -0.05
     - +3.3 (first round's route, extracted)
     - 0
     - 0 after the first round's route (111 min)
     - 
     - 
     - ``eleventh_routing.rst``
   * - pin access of the abstract: the probe on the platform's small design with the block's pin plan, and a routing trial of two probe copies (side run)
     - ccf0e78
     - pin placement (probe)
     - 
     - 
     - 
     - 
     - 0 with both copies on the tracks
     - 
     - 
     - ``views_access.rst``
   * - twelfth routing: first layout of the RTL of commit 3547bdf, flow of commit 2034a41, from an empty build folder
     - 3547bdf
     - detailed routing; stopped in the ECO stage's first repair (its input: setup -0.6, hold -1.2 ps extracted)
     - +19.4 (global routing, after repair)
     - 0.0
     - +7.7 (clock tree, after repair)
     - 0
     - 0 after the flow's route (3 h 19 min)
     - 95,093 (synthesis)
     - 
     - ``twelfth_routing.rst``
   * - twelfth routing, ECO stage: the first round on the flow's route, from a clean clone of commit f650f16 with the kept stages
     - f650f16
     - ECO stage's first round routed (3 h 40 min); second round repaired, its route stopped (session's end)
     - -76.3 (first round's route, extracted; write data of the statistics SRAMs behind the round's wire buffers)
     - -0.4
     - -10.5 (same extraction)
     - 0
     - 0 after the first round's route
     - 
     - 
     - ``twelfth_routing.rst``
   * - twelfth routing, ECO stage: the second round with the detour split, from a clean clone of commit 28f855d with the first round kept
     - 28f855d
     - ECO stage's second round routed (4 h 34 min), finishing stages to the GDS; checks stopped (session's end)
     - +11.5 (second round's route, extracted with the flow's rules)
     - 0.0
     - +6.3 (same extraction)
     - 0
     - 0 after the second round's route
     - 
     - 
     - ``twelfth_routing.rst``
   * - twelfth routing, sign-off of the second round's database, from a clean clone of commit a41936d with every stage kept; ECO stage's third round started
     - a41936d, ed42eeb
     - sign-off runs of the block (SIGNOFF FAIL: clocks, one clock pin at 65.4 ps at TT; rtl) and of the Vt ECO (same two), own checks passed; third round's route not ended (session's end)
     - +11.5 (sign-off, SS)
     - 0.0
     - +6.5 (sign-off, FF)
     - 0
     - 0, sign-off ``drc`` and ``routing`` pass
     - 95,084 (synthesis), 106,611 routed logic cells
     - 15,950
     - ``twelfth_routing.rst``
   * - twelfth routing, ECO stage's third round with the route of the changed nets alone, and sign-off of its database, from a clean clone of commit 4712bf8 with every earlier stage kept
     - 4712bf8
     - held route (2 nets, 0 violations, 6.5 min), finishing stages, sign-off run of the block (SIGNOFF PASS alf_est, 27 passed; clock-pin slew 46.4 ps at TT), own checks passed
     - +11.6 (sign-off, SS)
     - 0.0
     - +6.5 (sign-off, FF)
     - 0
     - 0, sign-off ``drc`` and ``routing`` pass
     - 95,084 (synthesis), 106,612 routed logic cells
     - 15,950
     - ``twelfth_routing.rst``
   * - twelfth routing, release runs of the third round's database and of its Vt ECO (release 1.2)
     - 3045ed9, b062f5d
     - SIGNOFF PASS alf_est (29 passed) and alf_est_eco (30 passed), lock and record passing
     - +11.6 (SS); +5.1 after the Vt ECO
     - 0.0
     - +6.5 (FF); +6.3 after the Vt ECO
     - 0
     - 0, sign-off ``drc`` and ``routing`` pass
     - 95,084 (synthesis), 106,612 routed logic cells
     - 15,950
     - ``twelfth_routing.rst``
