Twelfth routing
===============

The twelfth run is the first layout of the RTL of commit 3547bdf, in which
the activity index is ``(sumV + sumH) >> 8``, ``CORE_RESET`` is loaded from a
pending core reset during a configuration reset, and only the picture that
took the active clip trial judges it. The flow, the ECO stage and the checks
are those of commit 2034a41 (eleventh routing run, second run). The machine
was new, so the build folder was empty and every stage ran.

Run
---

``make signoff SIGNOFF_ARGS='--record -j 4'`` from a clean clone of commit
3547bdf, with ``build`` linked to an empty folder, started at 19:48 UTC.
Thread counts are pinned (8 up to global routing, 14 from detailed routing
on). Times are the platform flow's ``Elapsed time`` lines.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 6 min 28 s
     - 95,093 cells (95,164 in the ninth run's RTL)
   * - floorplan, scan flops, macros, taps, grid
     - 3 min 36 s
     -
   * - global placement, chains stitched
     - 28 min 30 s
     - 17,869 scan flops (two more than the ninth run: the trial's entry
       register) in 16 chains of 1,116 to 1,118 with the lockup latch
   * - resizing, detailed placement
     - 9 min 57 s
     - setup -57.1 ps at SS on placement parasitics
   * - clock tree and repair
     - 19 min 22 s
     - 3,827 hold buffers; setup +18.93 ps, hold +7.65 ps after repair
   * - global routing and repair
     - 38 min 25 s
     - no overflow (25.38% of the resources, M2 52.8%), 245 buffers in 129
       slew nets, 461 hold buffers; setup +19.37 ps at SS after repair
   * - detailed routing
     - 3 h 19 min, 43.2 GB peak
     - 30,717 violations after the first iteration, 3,256, 1,808, 66, 14,
       13, 12, 12, then 0 after the ninth
   * - fill
     - 24 s
     -

The routed block (the flow's route, before the ECO stage):

.. image:: twelfth_routing_routed.png
   :width: 70%

Detailed routing took more than twice its time in the earlier runs on the
same stage inputs (1 h 25 min in the sixth run, 1 h 38 min in the tenth).
The first two iterations alone took 47 and 79 minutes, against 26 and 23 in
the tenth run, with the router's 14 threads busy (1,257% of one core over
the stage) and 42 GB of the machine's 47 in use. The ECO stage's first
round's route below, with no other job on the machine, took longer still (3 h 40 min, 12.9 cores of
CPU time over elapsed time), so other jobs did not make the difference; the
machine or the memory pressure remain.

The stage keys of synthesis to detailed routing are stamped in the build
folder, so a later ``make signoff`` from a clean checkout of the same RTL
and flow keeps them while that folder survives.

ECO stage, first round
----------------------

The session that stopped the run in the first round's repair left the
flow's route and the stage keys in the build folder. The next
``make signoff`` (from a clean clone of commit f650f16) found every stage
key changed: synthesis keyed the whole of ``design.json``, and commit
f8401f8 had added a testbench run to it. The flow reads only the RTL file
list from that file, so commit f650f16 keys that list (names in order and
contents) instead, and its self-test adds a testbench run (every stage
kept) and a new file order (every stage redone); the self-test fails on the
script before the change. With the script before the change, the keys of
a worktree of commit 3547bdf equal those kept in the build folder for all
six stages; with the new script, the keys of commit 3547bdf equal those of
commit f650f16 for all six. The six keys were then stamped once with the
new script, and ``make signoff SIGNOFF_ARGS='--record -j 4'`` from the clean
clone of commit f650f16 kept synthesis to detailed routing ("every stage's
key is kept, no stage is redone") and started the ECO stage at 01:24 UTC.

The first round, on its extraction of the flow's route (``5_2_route_eco.log``),
worst over both corners:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - before
     - setup -0.6 ps, hold -1.2 ps, 93 pins over the slew limit; register
       skew 133.2 ps at SS, 79.8 ps at FF (17,634 registers)
   * - buffers on long nets sized up
     - 10 buffers
   * - clock balance
     - 874 groups (254 leaf, 620 gate); 70 late groups, 291 cells to SLVT;
       623 clock buffers in three passes (560, 55, 8); skew 36.3 ps at SS
       and 35.7 ps at FF on the session's parasitics; then setup -23.6 ps,
       hold -13.4 ps
   * - repair
     - 260 buffers in 240 nets (250 slew violations, 16 long wires), 35
       cells resized; setup: 23 cells resized (17 of them Vt), worst
       endpoint an output register of the solver's bank; 267 hold buffers;
       2 more slew buffers. After it: setup +7.7 ps, hold +10.0 ps, no pin
       over the slew or capacitance limit; 2,652 cells new or resized,
       5,011 nets given new global routes
   * - detailed route of the whole block
     - 3 h 39 min 54 s, 42.6 GB peak; 31,790 violations after the first
       iteration, then 3,348, 1,977, 20, 2, 2 and 0

The second round's extraction of that route read, worst over both
corners, setup -76.3 ps, hold -10.5 ps, 38 pins over the slew limit and
register skew 59.5 ps at SS and 54.1 ps at FF (``5_2_route_eco2.log``). So
the route lost 84 ps of setup and 10.5 ps of hold against the repair's
figures, and left 38 slew pins where the repair left none.

Worst paths and slew nets
-------------------------

Read in a session outside the flow on the first round's database
(``5_2_route_eco1.odb``) with the second round's extraction, at SS. Fifteen
core_clk endpoints miss setup; thirteen of them are write-data inputs of
the statistics SRAMs ``u_stats_b0_m0``, ``u_stats_b0_m1`` and
``u_stats_b1_m0``::

    u_stats_b0_m1.u_ram/wd_in[56] (fakeram_256x128) 1311.87 1388.22  -76.35 (VIOLATED)
    u_stats_b0_m0.u_ram/wd_in[54] (fakeram_256x128) 1318.46 1379.66  -61.20 (VIOLATED)
    u_stats_b0_m1.u_ram/wd_in[54] (fakeram_256x128) 1311.87 1356.65  -44.78 (VIOLATED)
    u_stats_b0_m1.u_ram/wd_in[23] (fakeram_256x128) 1311.87 1349.31  -37.44 (VIOLATED)
    u_stats_b1_m0.u_ram/wd_in[30] (fakeram_256x128) 1291.45 1328.09  -36.64 (VIOLATED)
    u_stats.g_slice[2].chunk_word[111]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1356.31 1389.38  -33.07 (VIOLATED)

Both worst paths start at ``u_stats.bank_closed[0]`` and pass a bank
select gate near the east end of the SRAM row (``_104338_`` at x = 254.4 um,
``_104342_`` at 258.2 um) and a wire buffer that the first round's repair
inserted. ``wire18965`` (BUFx16f, at x = 253.5 um) drives two write-data
gates at x = 125.6 and 168.0 um, 85 to 128 um west of it: 167.8 ps on the
wire and 504 ps of slew at the far gate. ``wire19039`` (BUFx12f, at
x = 208.1 um) drives a buffer at x = 128.6 um: 89 ps on the wire, 269 ps of
slew. The capture clock at ``u_stats_b0_m1`` is 351.5 ps at SS against
469.2 ps at the launching register (40.4 ps of the difference comes back
as reconvergence pessimism).

Of the 24 nets with a pin over the slew limit, 18 are driven by such wire
buffers (BUFx12f and BUFx16f), 12 of them at x = 208.062 um, each with one
or two loads 41 to 128 um away at about the same height (y = 39 to 67 um);
their worst load slews are 322 to 514 ps. Two are flop outputs and four
are buffers of the placement, one of which the round had sized up to
BUFx16f (``place11011``). The statistics SRAMs stand on the south edge,
16.72 um wide and 84 um tall, in pairs with channels between them, so these
buffers and their loads sit in different channels and each wire between
them has to pass the SRAMs between. The repair sized and placed the
buffers on its own estimates of the new nets, on which every slew was
under the 256 ps target. The route of ``wire18965``'s net (read in a DEF
of the first round's database, written by ``make flow-image``) is 314 um
long, against 128 um from the buffer to its farther load: it goes east of
the buffer and up on M5 to y = 92 um, north of the SRAM row (whose tops are
at y = 86 um), runs west at y = 91 to 107 um on M2, M4 and M6, and comes
down on M7 to each load, to the farther one from x = 118 um, west of it;
64 um of it is on M2 and M3. So the round's
long-wire repair (wires over 150 um) leaves a wire from the new buffer
past the SRAM row, which the repair estimates as a straight Steiner tree
and the router takes round the north end of the SRAMs. The routed picture of the
first round (``5_2_route_eco1.odb``):

.. image:: twelfth_routing_eco1_routed.png
   :width: 70%

The detour is the round's global route's own: the guides of that net in
the round's database before its detailed route (``5_2_route_eco_grt.odb``,
read in a third session) climb on M5 from y = 57 um to y = 92 um east of
the buffer and run west at y = 91 to 102 um on M2, M4 and M6, as the
detailed route does.

A second session outside the flow repeated the first round on the same
input and sources (the same 2,652 cells new or resized, the same 5,011 nets
given new global routes), then estimated every net from the global routes
(``estimate_parasitics -global_routing``) and read the round's extraction
again for the nets that it holds. On those estimates the loads of
``wire18965`` read 17.4 ps of slew, those of ``wire18946``, ``wire18948``
and ``wire18945`` 18.8 to 19.9 ps, against 434 to 514 ps on the extraction
of the round's route; the session read 12 pins over the slew limit and
setup -4.9 ps in all. 17.4 ps is about the slew at the BUFx16f's own
output (18.6 ps on the extraction), as if the net had no wire, so that estimate did not see these
nets' global routes in that session (cause not found), and a repair pass
on it would not have caught them. This pass was not put into the flow.

In the second round's extraction the net of ``wire18965`` has 6,796 ohm of
resistance and 59.3 fF over its 314 um, 21.6 ohm/um, within the platform's
layer values (11.9 to 46.2 ohm/um, 32.3 ohm/um for the signal wire
estimate). So the gap between the repair's estimate and the extraction
points to the route's length, about 2.5 times the straight way, rather
than to the resistance per length.

ECO stage, second round
-----------------------

On that extraction: 2 late groups (no cell to SLVT), 825 clock buffers in
two passes (skew 37.5 ps at SS, 40.8 ps at FF on the session's parasitics,
mean register arrival at SS 454.9 -> 478.7 ps); repair: 26 buffers in 90
slew nets, 11 cells to another Vt for setup, 188 hold buffers. After it:
setup +14.3 ps, hold +10.0 ps, but 17 pins still over the slew limit on the
session's parasitics (worst 436.2 ps at ``_104759_/B``, a load of
``wire18948``), so its route would not have met the sign-off's slew limit
either; 1,495 cells new or resized. The round's detailed route started at
05:33 UTC. It would have ended after the end of the session (the first
round's took 3 h 40 min), so it was stopped at 05:37.

Detours of the global route
---------------------------

Read in sessions outside the flow (their scripts are not in the
repository). The first round's routed database carries 86,374 um of M6
over the SRAM row (x = 100.3 to 282.1 um, y = 2.2 to 86.2 um), 36.2% of
the track length of M6 there; in bands of 4.2 um the share runs from 3% to
44% of the band's track length, so M6 over the row was not full. M5 and M7
there carry 11.6% and 6.1%.

A net's path to each load was measured on its guides: the global-route
cells that its guides cover on any layer, searched breadth-first from the
driver's cell, give the shortest way through those cells. A load is
detoured when that path is at least 100 um and at least 1.4 times the
Manhattan distance from the driver. The flow's own global route
(``5_1_grt.odb``) has 326 such nets, 18 of them with a path of 200 um or
more (the longest 236.0 um for 159.5 um). The second round's global routes
(``5_2_route_eco2_grt.odb``, the first round's route with the second
round's changes) hold the first round's wire-buffer nets at 213 to 330 um
of path for 77 to 129 um of Manhattan distance, among them every
wire-buffer net over the slew limit above.

ECO stage, second round with the detour split
----------------------------------------------

Commit 28f855d adds a step to the second round only (``flow/eco2_run.tcl``,
``flow/eco_detour.tcl``): once the round has routed its changed nets
globally, every net with a load whose guide path is at least 150 um and at
least 1.4 times its Manhattan distance gets a BUFx12f halfway along the
path to its farthest load, in the path's nearest global-route cell outside
the macros (1 um margin), driving the loads whose paths pass that cell;
then repair of slew and capacitance (the round's arguments), setup and hold
to the round's margins, legalization of new and resized cells only, and a
new incremental global route of the touched nets, in up to two passes. The
first round's sources and settings are unchanged, so its key holds and its
route is kept; the second round's key adds the new sources and settings.

Before the flow took it, a session outside the flow ran the same passes on
the second round's global routes of the stopped run (placement estimates
for every net): 143 nets split in the first pass, 1 in the second, none
left, in 6.6 minutes.

``make signoff SIGNOFF_ARGS='--record -j 4'`` from a clean clone of commit
28f855d at 08:36 UTC kept synthesis to detailed routing and the first
round ("ECO stage, first round up to date") and ran the second round
(``5_2_route_eco2.log``). Its repair is that of the stopped run above (the
same 825 clock buffers, setup +14.3 ps, hold +10.0 ps, 17 pins over the
slew limit). The detour passes then read, worst over both corners, on the
session's parasitics (the extraction for unchanged nets, Steiner estimates
for changed ones):

============================== ========== ========= ================
Step                           Setup (ps) Hold (ps) Slew pins over
============================== ========== ========= ================
after the round's repair       +14.3      +10.0     17
pass 1: 143 nets split         +14.3      +10.0     0
pass 2: 1 net split            +14.3      +10.0     0
============================== ========== ========= ================

The second pass's search found no detoured net. The round's detailed
route of the whole block (``5_2_route_eco2_drt_full.log``) ran from 08:55 to
13:36 UTC and ended with 0 violations (32,697 after the first iteration,
then 3,921, 1,995, 73, 5, 5 and 0) in 4 h 34 min of router time, peak
42.6 GB, with nothing else running on the machine.

Its extraction, read in sessions outside the flow with the round's own
extraction rules (``flow/eco_extract.tcl``, then the timer at both
corners on that SPEF), worst over both corners:

========================= ===============================================
Item                      Second round's route, extracted
========================= ===============================================
setup                     +11.5 ps (``u_stats.g_slice[2].chunk_word[111]``)
hold                      +6.3 ps (``u_blocksum.energy[22]``)
total negative slack      0.0
slew, capacitance pins    0 and 0 over the limits
register skew             37.6 ps at SS, 46.4 ps at FF (limit 52 ps)
========================= ===============================================

So the route kept the repair's setup within 3 ps and lost 3.7 ps of hold,
where the first round's route, without the split, lost 84 ps of setup and
left 38 slew pins. These are the flow's figures, not the sign-off's. The
routed picture of the second round (``5_2_route.odb``):

.. image:: twelfth_routing_eco2_routed.png
   :width: 70%

The same ``make signoff`` then ran the finishing stages, which wrote
``6_final.odb`` and the GDS at 13:51 UTC; the flow's final report
(``6_finish.rpt``) reads setup +11.55 ps, total negative slack 0 and no
slew or capacitance violation. The sign-off checks started at 13:51 and
were stopped at the end of the session, before any result.

Sign-off of the second round's database
---------------------------------------

``make signoff SIGNOFF_ARGS='--record -j 4'`` from a clean clone of commit
a41936d at 14:09 UTC, with the build folder of the run above. It kept
synthesis to detailed routing by their keys ("every stage's key is kept, no
stage is redone") and both ECO rounds ("up to date"); of the finishing
stages it merged the GDS again (by the files' dates), and the checks started
at 14:26. The own checks all passed:

========================= =====================================================
Own check                 Result
========================= =====================================================
``xcheck``                RTL, three reset orders, no control output unknown
``xcheck-netlist``        routed netlist, the same three orders (184 s)
``scan-shift``            17,869 flops and the lockup latch in chains of 1,116
                          to 1,117, 1,181 cycles shifted, 1,027 ``scan_out``
                          bits compared, ``SCAN SHIFT PASS``
``clocks-final``          ``core_clk`` register skew 37.6 ps at SS, 47.0 ps at
                          FF (limit 52), insertion 478.3 ps mean at SS
``utilization-final``     56.94% of the core less the macros, 106,611 logic
                          cells
``vt-final``              SLVT 7.53% of cells (limit 25%), RVT 65.6%, LVT 26.8%
========================= =====================================================

The block's sign-off run (``build/signoff_full``, 1 h 44 min) ended::

    FAIL  clocks       14 of 16 items passed, 2414 s
            fail slew/func/TT: 65.449 ps (at most 60), u_stats.g_slice[2].addend_word[7]$_DFF_P_/CLK; 1 of 17870 pins over
            fail slew/shift/TT: 65.449 ps (at most 60), u_stats.g_slice[2].addend_word[7]$_DFF_P_/CLK; 1 of 17870 pins over
    FAIL  rtl          4 of 6 items passed, 4808 s
            fail registers: 2689 of 17981 registers' next states differ from the RTL: g_lane[0].u_lane.g_acc[3].g_used.u_acc_gate.enable, g_lane[10].u_lane.g_acc[3].g_used.u_acc_gate.enable, ...
            error macros: 3 of 1187 macro inputs are undecided, with differences elsewhere: u_solve_mem.u_ram/addr_in[2], u_solve_mem.u_ram/addr_in[3], u_solve_mem.u_ram/addr_in[4]
    SIGNOFF FAIL alf_est (not signed off): 25 passed; failed: rtl, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them ``slack`` (36 of 36), ``electrical``,
``routing``, ``drc`` (105 of 522 windows), ``lvs``, ``equiv``, ``gatesim``
(22 of 22), ``ir`` and ``mutants`` (28 of 30 and 20 of 20, the two solver
survivors). Its figures, which ``--record`` wrote to ``runs/signoff.csv``:

========================================= ===========================================
Figure                                    Sign-off run of the second round's database
========================================= ===========================================
setup at SS                               +11.5 ps (``u_stats.g_slice[2].addend_word[97]``
                                          to ``chunk_word[111]``)
hold at FF                                +6.5 ps (``u_blocksum.u_square.product[9]`` to
                                          ``u_blocksum.energy[9]``); +8.0 ps at SS
port registers from their clock's mean    12.5 ps (``core_clk``, SS), 13.5 ps (``cfg_clk``)
data slew, worst                          290.5 ps at SS, 265.7 ps at TT (limit 320), no pin over
clock-pin slew at TT                      65.4 ps, one pin over 60 (above)
static IR drop                            1.24% on VDD, 1.24% on VSS
power at TT in the workload               69.14 mW
synthesis cells, wire length              95,084; 900,008 um
========================================= ===========================================

The Vt ECO on this database (``make eco``, same ``make signoff``) swapped
17,391 cells to RVT (81.95% of cells, SLVT 5.77%) with setup +5.1 ps and hold
+11.2 ps on its own timing at SS. Its sign-off run failed the same two
checks in the same way (clock-pin slew 65.455 ps at the same pin; ``rtl``
with the same items) and passed the 22 that had ended (setup +5.1 ps at SS,
hold +6.3 ps at FF in its timing reports). Its DRC and the hand-off views
had not run when the run was stopped at 16:16 UTC to free the machine's
memory for the third round's route below (see there); so the pin access
check has still not read the block's own LEF.

The clock pin
-------------

The pin's leaf net (``clknet_1_1__leaf_u_stats.g_slice[2].capture_clk_clone16``,
behind a clone of the statistics slice's capture gate) has a BUFx8 at
(128.25, 62.64) um beside its other flop, ``addend_word[4]`` at
(124.04, 53.46), and ``addend_word[7]`` at (166.21, 56.97), 38 um east. On
the sign-off's parasitics the BUFx8 drives 22.2 fF with 45.7 ps at its
output and 74.3 ps at the far pin at SS, 18.6 ps of wire delay. The flow
times only the slow and fast corners, and the clock tree's leaf clusters are
bounded by the slow corner's slew, so nothing in the flow saw the typical
corner's bar.

Timed with the typical libraries alone on the second round's extraction, the
worst of the 17,879 register and macro clock pins is that pin at 65.4 ps,
the same as the sign-off's, and no other is over 50 ps. A swap of the leaf
buffer and its parent to SLVT (same footprint, no new route) gives 63.5 ps;
a BUFx12 or BUFx16f in SLVT, 60.0 and 57.9 ps (new footprints): the wire,
not the drive, makes the slew, so a swap alone does not mend it.

Hold around the pin, on the sign-off's parasitics at FF: into
``addend_word[7]`` +37.0 ps, from it +53.8 ps; into ``addend_word[4]``
+14.6 ps, from it +52.5 ps.

ECO stage, third round
----------------------

Commit ed42eeb adds a third round to the ECO stage (``flow/eco3_run.tcl``,
``flow/flow.mk``). It extracts the second round's route in a session of its
own, times it with the typical libraries alone, and gives each net with
register or macro clock pins over 55 ps (the bar less a 5 ps margin) a
BUFx4 clock buffer midway between the net's driver and those pins, driving
them. Only the new buffers move in legalization; their nets and any net
whose global route changes lose their wires, and (in commit ed42eeb) the
round's route keeps every other wire, with the DRT-1231 retry of the other
rounds and no fallback to a route of the whole block. The first and second rounds keep
their keys; the third keys on the second's key, its own source and its
settings, and its input is the second round's route, now kept as
``5_2_route_eco2.odb``.

``make flow-eco`` in a clean clone of ed42eeb at 15:30 UTC kept
both rounds and ran the third: one pin over, one buffer, placed at
(147.49, 59.95) um and legalized at (162.65, 59.94) um, 3.7 um from the
flop; 2 nets with new global routes, no other net's global route changed;
on Steiner estimates for the two nets the worst clock-pin slew at TT was
46.4 ps. Its route kept the wires of 106,680 nets and routed 2 again, but
the router's first iteration still walks the whole block: 10% of it in
19 min 51 s with 0 violations, at 21.9 GB. It was killed by the kernel's
out-of-memory handler at 34 GB, with sign-off checks of the ``rtl`` stage
search (below) and the Vt ECO's sign-off run beside it. It was started
again at 16:16 UTC with nothing else large running
(``5_2_route_eco3_drt.log``). Its first iteration took 1 h 21 min (17 h
25 min of CPU time, peak 42.9 GB) and ended with 7,702 violations, nearly
all metal spacing on M1 (4,813) and M2 (2,877), which appeared in several
of the iteration's bands (3,223 by 30%, 5,000 by 60%, 6,629 by 80%), not
only where the two nets run. The second iteration reached 10% in 11 min
with the same count and was stopped at 18:04 UTC to free the machine for
the CI run before the end of the session. So the route that keeps the
other wires did not converge here either, as in the eighth run's first
try, and the third round has no route yet. Its repair (``5_2_route_eco3_grt.odb``)
and the second round's route (``5_2_route_eco2.odb``) are in the build folder.

Register comparison with the RTL
--------------------------------

``rtl`` compares the final netlist with the RTL register by register. On
this database it paired 2,689 registers with partners whose next states
differ, among them the lanes' accumulator clock-gate enables of phase 3 in
15 of the 18 lanes, and left 130 registers of the RTL and 76 of the netlist
without partners (the lanes' ``load_3``, which the RTL reads through the
clock gates' ``enable`` ports; the lanes' ``valid_1`` and ``valid_2``, which
synthesis merged to lanes 5, 11 and 17; constant bits of
``u_solver.u_seq.target_q``). ``equiv`` on the same run proved the final
netlist equal to the synthesised one, register by register, and ``gatesim``
passed the bench on both netlists.

The same check on the same RTL and earlier databases of this run, each with
``signoff run signoff/alf_est.toml --only rtl -D stage=STAGE``:

============================ ====== ====================================
Stage (database)             Result Compare points left to random cycles
============================ ====== ====================================
``1_synth``                  PASS   45 of 55,116 (classifier products)
``3_place`` (scan stitched)  PASS   44 of 55,116
``4_cts`` (clock tree)       PASS   43 of 55,116
``5_2_route_drt`` (flow)     PASS   45 of 55,116
``5_2_route_eco1``           PASS   45 of 55,116
``5_2_route_eco2`` (round 2) PASS   45 of 55,116
``6_final``, in make signoff FAIL   (above)
``6_final``, alone           PASS   45 of 55,116 (below)
============================ ====== ====================================

The second round's route (``5_2_route_eco2.odb``, the same file as the
``5_2_route.odb`` that the finishing stages read) passes, and the final
database fails. Their logic netlists were compared with an own dump of
each database (``scripts/netlist_dump.tcl``: every instance but fill, decap
and tap cells, its master and the net on each signal pin, and every port's
net): 106,620 instances and 395 ports, all equal
(``scripts/netlist_same.py``). What differs is that the finishing stages
add 160,833 physical-only cells and connect the supply pins of 8,590 cells
that the ECO rounds added. The same comparison of the first round's route
with the final database fails with 6,952 differences (the second round's
buffers, ``_091401_`` B pin on ``net19059`` against ``detour125_net22169``
first).

So the check's verdict on the final database contradicted its own verdict on
a database with the same logic, and ``equiv`` proves the final netlist equal
to the synthesised one, on which ``rtl`` passes. For a short while the items
``registers`` and ``macros`` of ``rtl`` were listed in ``signoff/pending`` as
'tool:' rows (commit 70f1980). Then the same check ran again on the same
final database, alone (``signoff run signoff/alf_est.toml --only rtl``,
``build/so_rtl_6_final``, 18:10 to 18:22 UTC), and passed::

    PASS  rtl          7 of 7 items passed, 691 s
            note: not a full proof: 45 of 55116 compare points rest on 20000 random cycles (u_classify.diag_product[13], u_classify.diag_product[14], u_classify.diag_product[15] and 42 more)

The failing run was inside ``make signoff``, with ``-j 4`` and the Vt ECO's
sign-off run beside it; the cause of the difference was not found. Since the
verdict did not repeat, the rows were taken out again and ``signoff/pending``
is empty. ``make rtl-stand-in`` stays as a diagnosis for a later failure of
``rtl``: it runs the sign-off's ``rtl`` on the ECO stage's route before the
finishing stages and the own comparison of that route's logic netlist with
the final one, and fails if either fails; ``make rtl-stand-in-selftest``
(in CI) shows the comparison failing on a changed net, a changed master, a
missing instance, an empty and a missing file. ``make rtl-stand-in`` from a
clean clone of commit 0e4614b (18:48 to 19:07 UTC) passed on the second
round's route and its final database: ``netlist_same: PASS: 107015
instances and ports equal``, then ``PASS  rtl  7 of 7 items passed`` on
``5_2_route``.

ECO stage, third round: route of the changed nets alone
-------------------------------------------------------

Commit 4712bf8 gives the third round a route of its own
(``flow/eco_held_route.tcl``). The router, given a routed block, routes
every regular net again from its guides even where the wire is kept (the
route above). So every net that keeps its wire is held instead: its wire is
detached from the net, its shapes are copied to special wiring of the same
net, its guides are saved and cleared, and the net is marked special. The
router then sees those shapes as fixed and routes only the nets without a
wire, from the guides that the round stored. Afterwards the special copies
are removed, each held net is regular again and takes its own wire and
guides back, and both are compared with what was saved, shape by shape;
the session fails on any difference, on any multi-pin net left without a
wire, and on any violation. The whole-block route stays as the make rule's
fallback when the session fails.

A first try in a session outside the flow on the round's repair
(``5_2_route_eco3_grt.odb`` of ed42eeb) stopped with DRT-0218 (guides of
the held nets), and, with those guides cleared, crashed after a clean
route in ``dbITerm::setAccessPoint`` while the router wrote the access
points back: the new buffer had none and every other instance kept the
earlier route's. The session now clears every access point before the
route (6 pin access sets on 215 masters, 2,349 block access points), and
the router computes them again; no shape changes.

``make signoff SIGNOFF_ARGS='--record -j 4'`` from a clean clone of
commit 4712bf8 (started 20:22 UTC) kept synthesis to detailed routing and
the first two rounds by their keys and ran the third: extraction (to
20:26), the typical-corner session (one pin over 55 ps, the same buffer at
the same place as before, 2 nets with new global routes, to 20:29) and the
held route (``5_2_route_eco3_drt_held.log``, to 20:36): 106,680 nets held
with 2,021,826 shapes, 2 nets routed (55 um of wire, 30 vias), 2 M2 shorts
after the first iteration and 0 after the second, 55 s in the router at
11.3 GB peak, and all 106,680 held nets took their wires and guides back
unchanged. The whole session took 6 min 34 s.

``make eco-route-probe`` (in CI) now also runs the held route on the small
design's ECO database (16 changed nets, 423 held, 0 violations, every wire
given back) and, with a probe switch that gives two held nets each other's
wires before they are compared, must see it fail (``held net _000_ did not
get its wire back whole``); the probe passed in 7 min 7 s on commit
f5ae5da.

Sign-off of the third round's database
---------------------------------------

The same ``make signoff`` went on to the finishing stages (fill, final
report and GDS, to 20:57 UTC) and ran the checks in their three groups
from 20:57 UTC. Every own check passed: four-state on the RTL and the
routed netlist, scan shift through the 16 chains, utilization and the Vt
shares, and the clock report (``make clocks-final``)::

    clock      corner sinks        count       min      mean       max     skew
    core_clk   slow   registers    17634     460.0     478.3     501.0     41.1
    core_clk   fast   registers    17634     258.5     274.2     305.5     47.0

Register skew at SS rose from 37.6 to 41.1 ps with the buffer (limit 52).
The run's clone lay where the locked limits were not at hand, so ``lock``
was not applicable in both record runs; the release runs below compared
them.
The block's sign-off run (``signoff run signoff/alf_est.toml --record -j
4``, ``build/signoff_full``, 6,350 s) ended::

    SIGNOFF PASS alf_est: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with, among its items:

- slack: setup +11.554 ps at SS (func), +255.7 ps at TT, +305.5 ps at FF;
  hold +6.487 ps at FF, +7.974 ps at SS, +9.745 ps at TT; shift mode
  setup +311.2 ps at SS, hold the same as func.
- clocks: clock-pin slew 46.393 ps at TT, worst at
  ``u_solver.u_pic.trial_state[1]``, 0 of 17,870 pins over 60; port
  registers within 12.5 ps of their mean for ``core_clk`` and 13.5 ps for
  ``cfg_clk`` (SS).
- electrical: no slew or capacitance pin over at any corner; worst slew
  290.5 ps at SS (``wire19020/A``), 265.5 ps at TT.
- ir: 1.240% on VDD, 1.237% on VSS. power: 69.14 mW at TT on the
  workload (leakage 1.355 mW, clock 9.13 mW).
- routing 0 violations, 0 opens of 106,695 signal nets; DRC on 105 of the
  522 windows, LVS, equiv, gatesim on both netlists, coverage (99.06% of
  lines, 98.50% of branches) and mutants (28 of 30, 20 of 20) passed.
- rtl: 7 of 7, 17,973 of 18,018 registers proved, the rest on 64 random
  runs of 20,000 cycles with no difference. It passed inside ``make
  signoff`` this time, beside the Vt ECO's sign-off run, as it did not on
  the second round's database (above).

Its figures are in ``runs/signoff.csv`` (commit 3045ed9). Wire length is
899,951 um against 900,008 um on the second round's database, and the
cell area 15,950.2 against 15,950.1 um2: one BUFx4 and 55 um of wire.

The Vt ECO group of the same ``make signoff`` (``make eco``, then ``make
views``) swapped 17,391 cells to RVT (81.95% of cells RVT, 5.77% SLVT)
and its sign-off run (``signoff run
signoff/alf_est_eco.toml --record -j 4``, ``build/signoff_eco``, 137 min
for the group's first step) ended::

    SIGNOFF PASS alf_est_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with setup +5.105 ps at SS, hold +6.25 ps at FF, clock-pin slew 46.1 ps
at TT, port registers within 13.5 ps, worst data slew 316.2 ps at SS
(``g_lane[8].u_lane.g_acc[1].g_used.acc[10]`` SI pin, bar 320), IR drop
1.24% and 68.98 mW (leakage 1.300 mW against 1.355 mW closed); the frozen
items (ports, logic, placement, clock tree, pins, outline and every layer
M1 to M9) read 0 changes. Its figures are in ``runs/signoff.csv`` (commit
b062f5d).

The hand-off views of the Vt ECO's database followed (``make views``,
17 min): LEF, netlist, Liberty at SS, TT and FF (one session a corner),
SPEF, SDC of both modes and GDS in ``build/views``. The port check found
27 ports and 393 bits in all five views, and the pin access check read
the block's own LEF for the first time::

    alf_est: 393 signal pins, 284.256 x 179.28 um, placed 8.64 um from the die corner
    on tracks                shift (0.0, 0.0) um: 393 of 393 signal pins have access points
    half a pitch off tracks  shift (0.024, 0.024) um: 393 of 393 signal pins have access points
    PASS  every signal pin of alf_est has access points in both placements

Afterwards, in the same clone, ``make views-check-selftest`` and ``make
views-access-selftest`` passed on these views: the port check fails on a
copy of the LEF without ``reg_ack`` (``reg_ack (output, 1 bit) is missing
from the LEF``), and the pin access check fails on a copy obstructed over
the whole outline on M1 to M7 (``[ERROR DRT-0073] No access point for
u_block/cfg_clk (alf_est)`` half a pitch off the tracks).

``make signoff`` ended ``every check passed`` at 23:34 UTC (block
sign-off run 106 min, Vt ECO 137 min, views 17 min).

.. image:: twelfth_routing_eco3_final.png

The final database of the third round (``make flow-image`` on
``6_final.odb``): the eight statistics SRAMs on the south edge and the
solver's SRAM on the north edge; the one new buffer is too small to see
at this scale.

Release runs
------------

With the record runs' figures committed (commits 3045ed9 and b062f5d),
each configuration's release run ran on the same databases from a clean
clone, with four jobs, beside the other:

- ``signoff run signoff/alf_est.toml --release -j 4``
  (``build/signoff_rel12``, commit 3045ed9, 22:53 to 00:28 UTC)::

      SIGNOFF PASS alf_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  with ``lock`` (0 of 2 locked files missing or changed) and ``record``
  (19 of 19 items: every recorded figure measured again and within its
  tolerance of ``runs/signoff.csv``) passing; setup
  +11.554 ps, hold +6.487 ps, clock-pin slew 46.4 ps, 69.14 mW, as in the
  record run.
- ``signoff run signoff/alf_est_eco.toml --release -j 4``
  (``build/signoff_erel12``, commit b062f5d, 23:21 to 00:55 UTC)::

      SIGNOFF PASS alf_est_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  with ``lock``, ``frozen`` and ``record`` (19 of 19) passing.

These two runs make release 1.2: the databases of ``make signoff`` on
commit 4712bf8, the Vt ECO's handed off, with the views above.

Not done
--------

- A cold ``make signoff`` from an empty build folder with this flow (about
  16 hours here); the signed-off run kept every stage up to the second
  round from earlier sessions by their keys.
- The held route was not tried for the first two rounds, which route the
  whole block.

Next
----

- The first two rounds could route their changed nets with the other
  wires held as well; their changes touch thousands of nets, so the
  router's time and the result would have to be measured first.
- The detour split runs in the second round only; a cold run still routes
  the first round's detours (see above).
- The clock balance moves the registers' arrival later (478.3 ps at SS
  after the second round) and leaves the SRAMs' clock pins where they are.
- Hold at FF is +6.5 ps against the flow's 10 ps margin, and the Vt ECO
  leaves the worst data slew at SS at 316.2 ps against 320.
