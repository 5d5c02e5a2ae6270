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

The first iteration of the detailed router ran for over 30 minutes and
reached 37 GB of the machine's 47 GB, with 21,398 violations at 80% of the
die. The run had not ended when this record was written, so no routed
database, GDS or sign-off run exists from it yet.
