First routing
=============

Run: the stages after the clock tree in ``build/flow``, on the database of
the reordered clock-tree run (commit 514eff5), 14 threads, with
``SKIP_REPORT_METRICS=1``. The stages were started one by one from that
database, because it had been built in a side folder.

Global routing
--------------

Global routing took 40 minutes, most of it in the repair that follows it
(1,413 s). There was no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              970670        375103           38.64%             0 /  0 /  0
    M3             1344443        395866           29.44%             0 /  0 /  0
    M4             1035263        298758           28.86%             0 /  0 /  0
    M5             1102878        143283           12.99%             0 /  0 /  0
    M6              827253        220575           26.66%             0 /  0 /  0
    M7              836795         35440            4.24%             0 /  0 /  0
    Total          6117302       1469025           24.01%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1044924 um

With global-route parasitics, 854 endpoints missed setup by up to 204 ps and
545 missed hold by up to 80 ps before the repair. After it, both corners met
with the 10 ps hold margin::

    final |  5 |  681 |  60 |  1 |  74 | +0.0% |  0.201 | 0.0 | 0.0 | 0 | u_stats.g_slice[2].low_word[61]$_DFF_P_/D
    final |  0 | 1133 |     |    |     | +0.3% | 10.007 | 0.000 |     |   | g_lane[6].u_lane.g_acc[2].g_used.acc[19]$_DFF_P_/D

The worst hold path during the repair was a shift step between leaf clock
nets (``u_stats.g_slice[2].addend_word[3]`` at its ``SI``, -80 ps), which
1,133 more hold buffers mended.

``make check-utilization`` and ``make check-vt`` on ``5_1_grt.odb``::

    logic cells                                 16015.3   111621
    utilization                                  57.07%
    SLVT is 6.96% of cells, at most 25%

Detailed routing
----------------

The first iteration of the detailed router took 45 minutes and peaked at
39.4 GB of the machine's 47 GB. It left 40,079 violations, most of them on
M2, where the cell pins are reached::

    [INFO DRT-0199]   Number of violations = 40079.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    389      0    234      0     84      0     17      0
    EOL                  0   1947      0    362      0    240      0     12      0      8      0      1
    Metal Spacing      318    902      0   2041      0    651      0    110      0     40      0     11
    Recheck             29   7643      0   4734      0   1175      0    261      0     96      0      9
    Short                0   3715    153    908     21    554     34    130     28    245     11      3
    eolKeepOut           0  10443      0   1298      0   1125      0     64      0     27      0      6
    Total wire length = 849002 um.
    Total number of vias = 1241175.

The second iteration reached 10% of the die in 8.5 minutes, still with the
40,079 violations to work off, and the machine's free memory fell to 2 GB.
At that rate the detailed route would have taken well over another hour, so
the run was stopped. No routed database, GDS or sign-off run exists from it.
The global-routing database (``5_1_grt.odb``) is the starting point of the
next routing run. Global routing
used 38.6% of M2 against 4.2% of M7. The stock adjustment of 0.25 on every
layer leaves M2 as crowded as the upper layers, and a larger adjustment on M2
is the first change to judge at global routing in the next run.

Side runs
---------

Global routing alone from the clock-tree database, with layer adjustments of
0.55 on M2 and 0.40 on M3 in place of 0.25, took 20 minutes on 6 threads and
moved a third of the M2 demand to M4 to M6, with no overflow and 3% more wire::

    M2              537286        253561           47.19%             0 /  0 /  0
    M3             1030643        372112           36.10%             0 /  0 /  0
    M4             1035263        377047           36.42%             0 /  0 /  0
    M5             1102878        202388           18.35%             0 /  0 /  0
    M6              827253        263578           31.86%             0 /  0 /  0
    M7              836795         48257            5.77%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1079900 um

The flow now sets these adjustments before global routing
(``flow/grt_layers.tcl``). Their effect on detailed routing has not been
run.

The tree builder's ``-balance_levels`` option, tried from the same placed
database on one thread, gave the same arrivals to a tenth of a picosecond
(``core_clk`` skew 182.1 ps at SS over the registers), so it does not address
the spread between gated groups.
