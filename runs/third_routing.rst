Third routing
=============

Run: the whole flow from synthesis in ``build/flow`` (``make`` through the
flow's stages with 12 threads and ``SKIP_REPORT_METRICS=1``), with the RTL of
commit 8a48dca (power-up reset order, ``runs/power_up_reset.rst``), the
frozen outline (commit d89f2cc), a placement density of 0.50 (commit
ca72797), the scan stitching and reordering that give every scan port a
buffer of its own (commit 7cfb158) and the reordering by clock arrival
(commit 5066c2b). The clock tree and everything before it ran at commit
48a07da, global routing at commit e0051ba, and detailed routing (14
threads), fill and the GDS with the stage settings of commit d245544, whose
synthesis settings came too late for this run.

Synthesis and floorplan
-----------------------

Synthesis took 7 min 15 s and gave 95,240 cells (``synth_stat.txt``), with
14,321 um2 of standard cells after the swap to scan flops and 11,938 um2 of
macros. In the frozen core of 279.936 x 174.960 um the starting utilization is
53.6%::

    Floorplan: cells 14321.1 um2, macros 11938.1 um2, core 279.936 x 174.960 um, utilization 53.6%

``make check-floorplan`` passed every item on the placed database. Given the
floorplan database of a first attempt that still sized the core from the
netlist (277.776 um wide), it failed as it should::

    FAIL  core outline 277.776 x 174.960 um, the frozen one

Placement
---------

Global placement took 28 min 52 s, most of it in the timing-driven resizing
inside the placer, which runs on one thread. The placer reported 44.6% of the
free area used against the target density of 0.50::

    [INFO GPL-0019] Utilization:                    44.620 %
    [INFO GPL-0023] Placement target density:       0.5000

The cells now cover the whole core outside the SRAMs, where the second
routing run had left the north-west and south-west corners empty. The
picture of the globally placed database (``make flow-image
IMAGE_ODB=.../3_3_place_gp.odb IMAGE_NAME=placed3``, committed as
``third_routing_placed.png``; cells grey, SRAMs blue):

.. image:: third_routing_placed.png

Clock tree
----------

The tree and its repair took 17 min 54 s. The reordering by clock arrival
ran on all 16 chains. Hold repair after the tree needed half the buffers of
the first clock-tree run, with placement and chain order both changed since::

    Scan reorder: 16 chains reordered by leaf clock net and clock arrival, 5 idle buffers removed
    [INFO RSZ-0094] Found 1006 endpoints with setup violations.
    [INFO RSZ-0046] Found 2998 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5597 hold buffers.
    worst slack max -52.05
    worst slack min 5.73

Setup repair ended at -50.7 ps with 17 endpoints, all in the statistics
slices (``u_stats.g_slice[2].low_word[63]`` the worst), against -0.5 ps in
the first clock-tree run.

``signoff run --only equiv -D stage=4_cts`` proved the clock-tree database
equal to the synthesised netlist (6 of 7 items; the seventh was the pending
row, under which nothing failed any more).

``make check-utilization`` and ``make check-vt`` on ``4_cts.odb``::

    ok    106303 logic cells in a core of 48977.6 um2
    ok    utilization 56.15%, at most 65%
    ok    SLVT is 6.84% of cells, at most 25%

``make check-clocks`` on ``4_cts.odb`` (placement parasitics) failed on skew,
as before::

    core_clk   slow   registers    17386     483.9     555.3     665.5    181.6
    core_clk   slow   macros           9     424.6     548.0     601.0    176.4
    core_clk   fast   registers    17386     289.0     336.6     422.0    133.0
    cfg_clk    slow   registers      237     225.3     229.6     238.6     13.3

The SRAM clock of ``u_stats_b0_m2`` joined the tree ahead of a delay buffer
at the root of the tree (``delaynet_44_core_clk``), which the post-tree hook
takes for a leaf buffer because it drives clock gates. That SRAM is clocked
130 ps before the others. The hook should take only buffers that drive
registers; it has not been changed in this run.

Global routing
--------------

Global routing first found overflow and took 21 extra rounds to clear it.
After five rounds its congestion report still named 458 tiles, all but one
short of horizontal tracks, nearly all inside the row of statistics SRAMs
(x 120 to 200 um, y 12 to 37 um): the 12 um channels between facing SRAM
pairs, where the update slices meet the SRAM pins. The last rounds named only
a few tiles at the top edges of the SRAMs (x 110 to 140 um, y 53 um), one
track over capacity. It then ended with no overflow. The wire is 8% longer than in
the second routing run, as the spread placement asks, and M2 carries 17% more
demand::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              537489        294658           54.82%             0 /  0 /  0
    M3             1030643        413272           40.10%             0 /  0 /  0
    M4             1035263        420978           40.66%             0 /  0 /  0
    M5             1102878        232866           21.11%             0 /  0 /  0
    M6              827253        256409           31.00%             0 /  0 /  0
    M7              836795         59176            7.07%             0 /  0 /  0
    Total          5370321       1677359           31.23%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1174450 um

On global-route parasitics setup missed at 1,259 endpoints, by up to
469 ps, in the statistics slices. The repair took it to -326.6 ps with 100
endpoints left::

    0* |  0 |    0 |   0 |  0 |   0 | +0.0% | -469.305 | -49086.6 | -64584.1 | 1259 | u_stats.g_slice\[1\].carry_kept$_DFF_P_/D
 final | 29 | 1575 | 207 | 14 | 281 | +0.1% | -326.626 | -16086.8 |  -9703.8 |  100 | u_stats.g_slice\[1\].carry_kept$_DFF_P_/D

The same path met with 1.2 ps to spare on placement parasitics after the
tree. A global route of the clock-tree database in a side session
(``global_route`` with the flow's layer settings, no repair) shows why: the
nets of that slice's carry logic come out several times longer than placed,
the register ``u_stats.g_slice[1].read_word[69]`` (an ``SDFHx1``) drives
38 fF with a 495 ps slew, and gates along the path drive 20 to 30 fF where
placement gave 2 to 9. The slices sit against the top edges of the
statistics SRAMs, in the tiles where the router had to move wires to clear
its overflow::

     6   38.0  495.3  226.3  792.1 ^ u_stats.g_slice[1].read_word[69]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2   23.7  138.5   58.9  995.0 ^ _106849_/Y (AO22x2_ASAP7_75t_SL)
     2   24.7  109.6   48.3 1318.2 v _107007_/Y (AO211x2_ASAP7_75t_SL)
     2   23.3  112.3   46.8 1713.8 v _161231_/Y (AO21x2_ASAP7_75t_SL)
                           -399.5   slack (VIOLATED)

Hold missed at 1,936 endpoints after the setup repair, the worst at
``u_stats.write_word[114]`` by 105.9 ps, which is read data of the SRAM that
joined the tree 130 ps early (above).

Layer adjustments judged at global routing
------------------------------------------

Three global routes of the clock-tree database (``4_cts.odb``) in side
sessions of three threads each, with ``global_route -congestion_iterations
30`` and no repair, differing only in the layer adjustments, then timed at SS
on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Adjustments
     - Extra rounds
     - Wire (um)
     - M2 demand
     - ``u_stats.g_slice[2].low_word[63]`` (ps)
     - Worst, TNS (ps)
   * - M2 0.55, M3 0.40, M4 to M7 0.25 (as in the flow)
     - 21
     - 1,172,249
     - 293,796
     - -467.3
     - -554.5 (``scan_out[14]``)
   * - M2 0.55, M3 0.40, M4 to M7 0.10
     - 10
     - 1,065,421
     - 283,678
     - -199.9
     - -498.4 (``scan_out[14]``), -52,203
   * - M2 0.45, M3 0.30, M4 to M7 0.25
     - 17
     - 1,156,781
     - 348,594
     - -613.0
     - -613.0, -105,354

More room on the upper layers cleared the overflow with fewer detours, less
wire and less M2 demand, and took 267 ps off the worst slice path; more room
on M2 and M3 made all three worse. ``flow/grt_layers.tcl`` now sets M4 to M7
to 0.10 (commit 48a07da). The worst endpoints left are the
``scan_out`` ports and ``in_ready``, whose long wires the repair buffers.

Where the run stopped
---------------------

The hold repair at global routing took buffers slowly against the SRAM's
early clock: after 1,300 rounds it had inserted 3,537 buffers, the worst
endpoint was still at -105.9 ps, and the total was down from -34.5 ns to
-7.4 ns. A second pass was at -97.0 ps and -4.0 ns when the stage was
stopped, 2 hours 40 minutes after the stage began: with the detailed route (61 minutes for
one iteration in the second routing run), the finishing steps and the whole
sign-off run still to come, no routed layout of this run could be judged
within the session. The clock tree and global routing were started again
with the SRAM clock fix and the new layer adjustments (below).

Second clock tree and global routing
------------------------------------

From the same placed database, with the SRAM clock fix (commit 75dc59d) and
the layer adjustments of commit 48a07da. The tree and its repair::

    Clock tree: u_stats_b0_m2.u_ram on clknet_6_40_0_core_clk_regs ahead of clkbuf_leaf_459_core_clk_regs, 12.3 um away
    Scan reorder: 16 chains reordered by leaf clock net and clock arrival, 5 idle buffers removed
    final | 4 | 1343 | 113 | 6 | 143 | +0.1% | -49.562 | -443.3 | -258.3 | 15 | u_stats.g_slice\[2\].low_word\[63\]$_DFF_P_/D
    [INFO RSZ-0046] Found 3083 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5538 hold buffers.
    worst slack max -50.31
    worst slack min 5.76

All nine SRAMs now join leaf nets, and their clocks spread over 65.3 ps at SS
in place of 176.4 (``make check-clocks``, placement parasitics)::

    core_clk   slow   registers    17386     483.9     554.8     665.5    181.6
    core_clk   slow   macros           9     535.7     560.4     601.0     65.3
    core_clk   fast   registers    17386     289.0     336.4     422.0    133.0
    core_clk   fast   macros           9     322.5     344.6     385.7     63.1

``signoff run --only equiv -D stage=4_cts`` proved this clock-tree database
equal to the synthesised netlist as well.

Global routing with the new adjustments ended with no overflow after 10
extra rounds, with 9% less wire than the first and less M2 demand::

    M2              537501        285069           53.04%             0 /  0 /  0
    M3             1030643        375465           36.43%             0 /  0 /  0
    M4             1165458        408380           35.04%             0 /  0 /  0
    M5             1251962        162259           12.96%             0 /  0 /  0
    M6             1072340        261796           24.41%             0 /  0 /  0
    M7             1089151         22850            2.10%             0 /  0 /  0
    Total          6147055       1515819           24.66%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1065812 um

Setup on global-route parasitics started at -210.7 ps (886 endpoints) in
place of -469.3 ps (1,259), and the repair ended at -95.3 ps with 25
endpoints and -0.75 ns in place of -326.6 ps, 100 and -9.7 ns. Hold then
missed at 1,076 endpoints by up to 45.3 ps, in place of 1,936 by up to
105.9::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -210.717 | -15585.6 | -19333.0 | 886 | u_stats.g_slice\[1\].carry_kept$_DFF_P_/D
 final | 21 | 1054 | 153 | 15 | 231 | +0.1% | -95.337 | -2303.1 | -748.0 | 25 | u_stats.g_slice\[1\].carry_kept$_DFF_P_/D
    [INFO RSZ-0046] Found 1076 endpoints with hold violations.

The hold repair was still running when this record was written, at the end
of the session. After 720 rounds it had inserted 1,351 buffers and the total
had fallen from -2.7 ns to -0.18 ns, but the worst endpoint had stayed at
-28.4 ps for the last 350 rounds (``u_stats.write_word[114]``, fed by read
data of a statistics SRAM)::

    720 | 0 | 1351 | 0 | +0.4% | -28.437 | -181.665 | u_stats.write_word[114]$_DFF_P_/D

No global-routing database of this attempt was written; the stage, and the
detailed route after it, are for the next run.

Global routing to its end
-------------------------

The stage was run again from the same clock-tree database (commit e0051ba,
which ran the repair as setup, then hold with caps of 500 passes and
iterations that were never reached). Routing, overflow and the setup repair
came out exactly as in the stopped attempt. The hold repair ended by itself
after 1,077 rounds, one for each failing endpoint and a few more, and
23 minutes; the whole stage took 56 min 48 s at a peak of 3.7 GB::

        0 |  0 |    0 |  0 | +0.0% | -45.325 | -2748.339 | u_stats.write_word[114]$_DFF_P_/D
    final |  0 | 1704 |  0 | +0.4% | -28.437 |  -181.665 | u_stats.write_word[114]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1704 hold buffers.

The stopped attempt had not stalled, so the caps were taken out again. The
worst hold path is not SRAM read data, as the stopped attempt's notes had
it, but the carry-select adder of a statistics slice, from the captured read
word to the write word. On the clock-tree database with placement
parasitics (a side session at FF) its short path is two gates, from
``read_word[113]`` through the carry of bit 113 into bit 114. The write
word's clock gate sits 56 ps later on the tree than the capture gate, and
the long path from ``read_word[64]`` through the carry chain into the same
flop has 4.1 ps of setup to spare. Every pin of the short path lies on a long
one too, so a hold buffer anywhere on it costs setup::

    243.1 ^ u_stats.g_slice[0].read_word[113]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    324.1   data arrival time
    299.6 ^ u_stats.write_word[114]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     18.9   slack (MET)

The balance of the two gated groups is the tree builder's, and evening it
out would take the 56 ps from setup, so this path needs a change in the
adder's pipelining or placement rather than in hold repair.

Detailed routing
----------------

The router was first given up to 30 iterations (commit e0051ba). Its first
iteration took 40 min 20 s on 14 threads at a peak of 38.9 GB and left
29,785 violations, about as many as in the second routing run (31,618) in
two thirds of the time. The second iteration was at 21,704 after 23 minutes,
at 41 GB, and was stopped, since at that pace the 30 iterations would have
taken most of a day. The stage was run again with the first iteration alone
(commit d245544), which came out the same::

    [INFO DRT-0199]   Number of violations = 29785.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      242    617      0   1321      0    795      0    132      0     26      0      0
    Recheck             18   6666      0   3923      0   1022      0    234      0     40      0      6
    Short                0   1844     72    393     25    731     29    209      4     98      3      4
    eolKeepOut           0   7299      0    636      0   1110      0     87      0     39      0      0

``scripts/drc_map.py`` on the router's report (27,876 markers) shows them
spread over all the logic, 200 to 800 in each 20 um tile, and few over the
SRAMs. The band of the second routing run is gone, and there is no hot spot
that a change of the floorplan would clear. These are the first pass's
unfinished end-of-line and spacing repairs on M2 to M4, which the later
iterations take, at about 45 minutes each on this machine at the second
iteration's pace::

    violations per 20 um tile, north at the top, west at the left
       140   287   298   274   398   494   432   306   197   166    37   377   280   348   125     0
       100   239   392   288   386   451   278   337   413   426   405   313   386   483   133     0
        60   380   631   525   798   447    29   220     7   143    11    76     1    75    24     0
        20   181   249   329   299   325    10    66     0   111     0   143     0    71    23     0

Finishing and sign-off
----------------------

Fill, the final report and the GDS took 16 minutes (the final report's
extraction 9 min 40 s). ``signoff run --record -j 12`` then ran for 45
minutes beside a clean-clone CI run, and the project's own checks after it::

    SIGNOFF FAIL alf_est (not signed off): 17 passed; failed: gatesim, equiv, power, ir; open: rtl, routing, drc, lvs, slack, clocks, electrical

The four failures are pending rows under which nothing fails any more: the
routed netlist passes every gate-level bench run and is proved equal to the
synthesised netlist, so the workload gives power and the IR drop is judged.
These rows are removed, which leaves the run open. The figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Second routing run
     - Third routing run
   * - ``gatesim``, ``equiv``
     - every run fails, 60 registers differ
     - pass
   * - power in the workload, TT
     - not run
     - 67.4 mW, 51.4 mW of it in the SRAMs
   * - static IR drop
     - not judged
     - 1.07% (7.5 mV)
   * - setup at SS
     - -53.8 ps, 27 endpoints
     - -107.7 ps, 56 endpoints, -1.75 ns
   * - hold at FF
     - -4.0 ps, 41 endpoints
     - -36.8 ps, 123 endpoints, -0.50 ns
   * - slew over the limit at SS
     - 132 pins, worst 419 ps
     - 53 pins, worst 601 ps
   * - scan ports meeting logic unbuffered
     - 6
     - none
   * - port registers from the mean at SS
     - 84 ps
     - 108 ps, 145 of 303 over 50 ps
   * - clock-pin slew at TT
     - 196 ps, 41 pins
     - 183 ps, 60 pins
   * - LVS shorts
     - 1,427
     - 1,369
   * - DRC in the sampled windows
     - 17 rules
     - 13 rules, 592 markers
   * - ``rtl``
     - 3,460 registers differ
     - 3,422 registers differ

The worst setup path is the carry-select add of a statistics slice, 1.01 ns
of logic through 24 gates from ``addend_word[84]`` to ``carry_kept``, whose
capture clock also comes 73 ps before the launch clock. The 16-bit chunks
are mapped as ripple chains of majority gates, six in a row before the first
select::

    0.5125 ^ u_stats.g_slice[1].addend_word[84]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    0.7998 v _106961_/Y (MAJx2_ASAP7_75t_SL)
    0.9734 v _106966_/Y (MAJx2_ASAP7_75t_SL)
    1.5233 ^ u_stats.g_slice[1].carry_kept$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.4397 ^ u_stats.g_slice[1].carry_kept$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -0.1077   slack (VIOLATED)

The worst hold path at FF is the one that the global routing's repair could
not mend, ``read_word[114]`` to ``write_word[114]`` of slice 0. Both misses
are in the same adder. Setup is 12 ps worse than at global routing; how much
of that the unrepaired wiring of the router's first pass adds was not
measured.

The own checks::

    xcheck-netlist: passed
    scan-shift: passed          (1,167 shift cycles, 1,050 scan_out bits compared)
    clocks-final: FAILED        (core_clk 193.0 ps at SS and 135.4 ps at FF over registers)
    utilization-final: passed   (108,542 cells, 56.54%)
    vt-final: passed            (SLVT 7.37% of cells)

The routed picture (``make flow-image IMAGE_ODB=.../6_final.odb
IMAGE_NAME=final3``, committed as ``third_routing_routed.png``):

.. image:: third_routing_routed.png

Later: the ECO repair and the router's second iteration
--------------------------------------------------------

The ECO stage (``flow/eco.tcl``, commit 888f29d) was first run alone
(``flow/eco_run.tcl``, one thread) on a copy of this run's routed database,
before its own detailed route. On the flow's extraction it read the same
worst slacks as the sign-off run (setup -107.7 ps, hold -35.5 against -36.8).
Slew and capacitance repair, setup repair and hold repair with the 10 ps
margin then gave, on extracted parasitics for the nets they left alone and
estimates for the nets they made::

    ECO before, worst over both corners
    worst slack max -107.7
    worst slack min -35.5
    [INFO RSZ-0034] Found 25 slew violations.
    [INFO RSZ-0038] Inserted 17 buffers in 25 nets.
        final |       0 |      44 |        0 |      0 |    69 |    +0.0% |  -23.002 |     -172.2 |     -116.4 |      9 | u_stats.g_slice\[2\].low_word\[63\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 44 instances: 8 up, 0 up match, 0 down, 36 VT
    [INFO RSZ-0046] Found 1098 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1393 hold buffers.
    ECO: 1454 cells new or resized, 0 removed
    ECO: 2876 nets to route again

The trial was stopped when its detailed route began, since the database
still held the first iteration's 29,785 violations, which that route would
have had to clear as well. How much of the setup gain survives routing was
not measured.

The detailed route of this run's global-routing database was then started
again with up to 40 iterations on 8 threads, beside the fourth routing run's
first stages. Its first iteration took 58 min 16 s on 8 threads (37 min on
14) and left the same 29,785 violations, at a peak of 37.1 GB. It was
stopped halfway through the second iteration, at 21,704 counted violations
after 35 minutes, when the fourth routing run's global route was ready, so
that the machine's memory served that run's detailed route
(``runs/fourth_routing.rst``).

What the next run starts from
-----------------------------

- Synthesis with the settings of commit d245544, which keep the RTL's
  registers (``runs/register_names.rst``). The flow's make rules do not see
  a change of synthesis settings, so the flow folder must start empty.
- The carry-select adder of the statistics slices holds both the setup and
  the hold misses. Its 16-bit chunks came out as ripple chains, and the
  capture and write-word clock gates of a slice sit up to 73 ps apart on
  the tree. Chunks built from 4-bit blocks (commit 06e7742) came out worse
  at placement and were taken back (``runs/adder_blocks.rst``). One more
  pipeline stage in the add, or a prefix structure that ABC keeps, is still
  to be tried, with this record's report lines as the reason for an RTL
  change after freeze.
- Detailed routing needs its later iterations, about 45 minutes each on
  this machine at 41 GB at the second iteration's pace. The violations are spread evenly, so they are not a
  floorplan problem. A run that starts the router early, from a saved
  global-routing database, has the time for ten or more iterations.
- The ECO stage on the routed database is not written yet. It has nothing
  to start from while the router's own violations stand.
- ``core_clk`` skew over the registers (193 ps at SS) and the port
  registers' spread (108 ps) come from the balance between clock-gated
  groups, which the tree builder leaves coarse.
- The scan chains end on the flop with the earliest clock, wherever it lies,
  and the ``scan_out`` ports on the north edge then have long wires, which
  the repair buffers. Ending each chain near its port would save those.
