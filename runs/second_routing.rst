Second routing
==============

Run: the stages after the clock tree in ``build/flow``, from the clock-tree
database of the reordered clock-tree run (commit 514eff5), with the layer
adjustments of ``flow/grt_layers.tcl`` (commit 7b5bda9), 14 threads and
``SKIP_REPORT_METRICS=1``. Detailed routing is bounded at 20 iterations and
two rounds of antenna repair (``flow/config.mk``).

Global routing
--------------

Global routing and its repair took 54 minutes, 30 of them in the timing
repair. Global routing left no overflow, and M2 carried a third less demand
than in the first routing run (252,091 against 375,103)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              537286        252091           46.92%             0 /  0 /  0
    M3             1030643        365915           35.50%             0 /  0 /  0
    M4             1035263        380717           36.77%             0 /  0 /  0
    M5             1102878        206649           18.74%             0 /  0 /  0
    M6              827253        261807           31.65%             0 /  0 /  0
    M7              836795         49529            5.92%             0 /  0 /  0
    Total          5370118       1516708           28.24%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1082832 um

On global-route parasitics, 928 endpoints missed setup and 689 missed hold
before the repair. The worst hold path was again a shift step between leaf
clock nets (``u_stats.g_slice[2].addend_word[88]`` at its ``SI``, -70.8 ps).
After the repair both corners met, with the 10 ps hold margin::

    final |  7 |  675 |  78 |  3 |  89 | +0.0% |  0.034 | 0.0 | 0.0 | 0 | g_lane[14].u_lane.g_acc[3].g_used.acc[24]$_DFF_P_/D
    final |  0 | 1153 |     |    |     | +0.3% | 10.007 | 0.000 |     |   | u_stats.write_word[211]$_DFF_P_/D

``make check-utilization`` and ``make check-vt`` on ``5_1_grt.odb``::

    ok    111794 logic cells in a core of 48977.6 um2
    ok    utilization 57.14%, at most 65%
    ok    SLVT is 6.96% of cells, at most 25%

Detailed routing
----------------

A first attempt with up to 20 iterations was stopped in its second iteration:
it had reached 10% of the die in 6.6 minutes with 31,618 violations to work
off, which put the whole route hours beyond the time left for the sign-off
run. The router was then bounded to its first iteration
(``DETAILED_ROUTE_END_ITERATION = 0``) and run again from the same database.
It took 61 minutes (7 of them in pin access), peaked at 41 GB, and gave the
same 31,618 violations as the first attempt's first iteration, a fifth fewer
than the first routing run's 40,079::

    [INFO DRT-0199]   Number of violations = 31618.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    344      0    248      0     68      0     18      0
    EOL                  0   1092      0    159      0    201      0     19      0      3      0      0
    Metal Spacing      282    606      0   1461      0    720      0    143      0     25      0      8
    Recheck             39   6922      0   4432      0   1341      0    310      0    125      0     16
    Short                0   1837     73    429     16    639     35    188     25    244      9      3
    eolKeepOut           0   7656      0    624      0   1170      0     75      0     12      0      0
    Total wire length = 867499 um.
    Total number of vias = 1200212.

``scripts/drc_map.py`` on the router's report (28,433 entries; the report
merges some markers that the log counts apart) shows the violations spread
over the whole logic area, 300 to 800 in each 20 um tile, with the most in the
west half of the core above the statistics SRAMs (x 60 to 100 um, y 60 to
100 um) and almost none over the SRAMs. There is no single hot spot, and most
are end-of-line keep-outs and shorts on M2, where the router reaches the cell
pins::

    violations per 20 um tile, north at the top, west at the left
       160     0     0     4    20   281   233    13    13    30    80   271   100     0     0     0
       140   256   173   360   448   354   444   230   184   220    53   513   454   188   217     3
       120   240   363   364   475   341   341   440   168   334   407   503   425   472   225     1
       100   200   322   411   429   604   415   299   521   578   484   590   360   108     0     0
        80   261   536   428   695   833   551   445   372   278   303   426   264   250    18     0
        60   404   540   488   726   655    45   159    49   241    17   284    10   128    64     0
        40    67   466   410   410   447    39   129    35   133     7   150    19    89    33     0
        20     0     0    15     4    77    14    68     0   121     0   210     0    22     0     0
         0     0     0     0     0    12    11    47     0   142     0   216     0     8     0     0
               0    20    40    60    80   100   120   140   160   180   200   220   240   260   280

The kit has no antenna rules, and the antenna check after routing found no
violation. Fill took half a minute.

Finishing
---------

Fill, the final report (extraction of 111,577 nets, 1,081,133 resistors) and
the GDS took 11 minutes. The flow's own drop analysis in the final report, at
SS with its default activity (171 mW, SRAMs without their power), gave::

    Net VDD: Average IR drop 3.43e-03 V, Worstcase IR drop 3.41e-02 V, Percentage drop 5.42 %
    Net VSS: Average IR drop 3.60e-03 V, Worstcase IR drop 3.39e-02 V, Percentage drop 5.38 %

The routed layout (``make flow-image IMAGE_ODB=.../6_final.odb
IMAGE_NAME=final``), committed as ``routed.png``: the statistics SRAMs along
the south edge, the solver SRAM on the north edge, and the cells in a band
across the middle of the core, with the north-west and south-west corners
left almost empty.

.. image:: routed.png

Sign-off
--------

``signoff run signoff/alf_est.toml --record -j 12`` on this database took 52
minutes, beside the project's own checks. It wrote ``runs/signoff.csv``::

    bench_throughput_msps=200 bench_picture_gap_cycles=1.2042e+05 bench_solve_cycles=1.1754e+05
    synth_cells=96863 die_area_um2=50961 core_area_um2=48978 cell_area_um2=16050
    wire_length_um=8.675e+05 period_ns=1 setup_slack_ns=-0.053829 hold_slack_ns=-0.004031
    SIGNOFF FAIL alf_est (not signed off): 7 passed; failed: structure, placement, macros, grid,
    antenna, corners, parasitics, sdc, constrained, exceptions, record; open: gatesim, equiv, rtl,
    crossings, routing, power, ir, drc, lvs, slack, clocks, electrical

The checks listed as failed passed in all their items; each failed only on
its row in ``signoff/pending``, which nothing failed under any more. Those
rows are removed. The open ones:

- ``gatesim``: every bench run fails on the routed netlist from its first
  result read (``read of 0010 gave 80020000, expected 80000000``); the
  synthesised netlist passes. ``equiv``: 60 of 17,619 registers' next states
  differ from the synthesised netlist. The cause is below.
- ``rtl``: 3,460 registers differ. A run on the placed database
  (``-D stage=3_place``) fails nearly alike (3,423 registers, 74 SRAM
  inputs): synthesis merges and re-encodes registers, so that 159 registers
  of the RTL and 170 of the netlist have no partner (the lanes' accumulator
  gate enables merged into one register, the merge unit's state re-encoded),
  and the comparison rests on random runs.
- ``crossings``: the configuration still named the handshake of an earlier
  RTL (``frame_toggle``) and missed ``frame_req``, ``frame_ack``,
  ``read_busy`` and ``core_reset_held``. With the entries brought up to date,
  ``--only crossings`` passed all its items on the same netlist.
- ``power`` and ``ir``: the workload fails on the routed netlist, so there is
  no activity.
- ``slack``: setup -53.8 ps at SS (27 endpoints, TNS -0.81 ns); hold -2.6 ps
  at SS and -4.0 ps at FF (41 endpoints). The worst setup path runs in
  statistics slice 2 from ``addend_word[18]`` to ``carry_middle``; its launch
  clock arrives 124 ps after its capture clock, through a leaf buffer of the
  gated ``capture_clk`` branch that takes 159 ps::

      0.3859 ^ clkbuf_2_0_0_u_stats.g_slice[2].capture_clk/Y (BUFx12_ASAP7_75t_L)
      0.5448 ^ clkbuf_leaf_3_u_stats.g_slice[2].capture_clk/Y (BUFx8_ASAP7_75t_L)
      1.4474   data arrival time
      1.4206 ^ u_stats.g_slice[2].carry_middle$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0538   slack (VIOLATED)

- ``clocks``: ``core_clk`` registers on port paths up to 84 ps from the mean
  at SS (50 ps allowed), and clock-pin slew up to 196 ps at TT on 41 pins
  (60 ps allowed).
- ``electrical``: slew over the limit on 132 pins at SS (worst 419 ps against
  320 ps), and six scan ports meet logic with no buffer.
- ``routing`` (36 of 40 items), ``drc`` (17 rules in the sampled windows) and
  ``lvs`` (1,427 shorts, VDD to VSS among them): the router's unrepaired
  violations.

The project's own checks on the same database: ``make utilization-final``
and ``make vt-final`` passed; ``make scan-shift`` passed through all 16
chains; ``make xcheck`` and ``make xcheck-netlist`` failed on the known
power-up case (``core_first``) alone; ``make clocks-final``, now on the
extracted parasitics, failed::

    core_clk   slow   registers    17383     392.5     510.5     609.3    216.8
    core_clk   slow   macros           9     488.6     518.8     559.5     70.9
    core_clk   fast   registers    17383     232.2     290.3     363.5    131.3
    cfg_clk    slow   registers      237     184.9     200.2     211.1     26.1

Function change at the clock-tree stage
---------------------------------------

``signoff run --only equiv -D stage=NAME`` on the stages' databases: the
placed database (``3_place``) is proved equal to the synthesised netlist;
the clock-tree database (``4_cts``) and the global-routing database
(``5_1_grt``) have the same 60 differing registers as the routed one. A
comparison of every cell input between ``3_place`` and ``4_cts``, each traced
through buffers to its first logic driver, found pin swaps between
equivalent inputs and, in five places, an input that now comes from a
different register::

    _099956_ XOR2x2  A   u_solver.u_bank.hold_q[66]    ->  u_solver.u_bank.e_write_row[4]
    _130828_ OR2x2   A   u_solver.u_dp.acc_sum[14]      ->  u_solver.u_dp.g_reg[0].stored[3]
    _105883_ OAI22x1 A2  u_blocksum...g_lane[8]...sum[25] ->  u_solver.u_bank.sv_addr[15]
    _107817_ OAI22x1 B1  u_blocksum...g_lane[4]...sum[21] ->  u_blocksum...g_lane[13]...sum[27]
    _111304_ OAI22x1 A2  u_blocksum...g_lane[16]...sum[8] ->  u_blocksum...g_lane[16]...sum[0]

Each of the five runs through the buffer of a ``scan_out`` port (ports 4, 5,
8, 12 and 13), for example::

    3_place: net12489 <- load_slew12490 (BUF) <- scan_out[13] <- wire12491 (BUF) <- u_solver.u_dp.acc_sum[14]/QN
    4_cts:   net12489 <- load_slew12490 (BUF) <- scan_out[13] <- wire12491 (BUF) <- u_solver.u_dp.g_reg[0].stored[3]/QN

The stitching joined each ``scan_out`` port that had no buffer straight to
the functional output net of its chain's last flop. Repair then buffered that
net, so that the port and functional loads hung behind one buffer. The
reordering after the tree moved that buffer's input to the chain's new last
flop, and with it the functional loads. The stitching and the reordering now
give every scan port a buffer of its own (``flow/scan_connect.tcl``), and a
port's buffer is rewired only while it drives the port alone. The comparison
stopped at inverters, and the other differing registers were not traced one
by one; the side run below judges the fix as a whole.

Side run: the clock tree again with the mended scripts
------------------------------------------------------

The clock-tree stage was run again in ``build/flow_fix`` from the same placed
database (``3_place``, stitched by the old script) and judged with
``signoff run --only equiv -D flow=build/flow_fix -D stage=4_cts``.

The first attempt gave each ``scan_out`` port that shared its net a new
buffer and left the functional loads on the old net. The database was then
right (the same comparison of cell inputs found only pin swaps between
equivalent inputs and the lockup latch's new input), but ``equiv`` still
found the same 60 registers: the old net kept the name of the port
(``scan_out[13]``), and the netlist that the sign-off writes from the
database drove the port bit from both buffers::

    BUFx16f_ASAP7_75t_R wire12491 ( ... .Y(scan_out[13]));
    assign scan_out[13] = scan_port_buf_scan_out13_out;

The second attempt also renames a net that a port leaves
(``scan_port_func_*``). Its timing repair after the tree came out as in the
earlier run (setup +0.064 ps, 11,002 hold buffers, hold +10.0 ps), and
``equiv`` passed all its items on it: the placed and clock-tree databases are
now both proved equal to the synthesised netlist. ``signoff run --only
gatesim`` on the same database passed all 20 runs (every bench run from three
random starts and from all ones, on the synthesised and on this netlist). The stitching with the
mended scripts was run on the database before global placement
(``3_2_place_iop``) in a scratch folder: all 16 chains, every scan port on a
buffer of its own, and no net left with a port's name off its port. No
routed layout has been built with the mended scripts yet.

What the next routing run starts from
-------------------------------------

- The flow from global placement on, with the mended scan scripts, so that
  the stitching itself gives each scan port its buffer. The placed and
  clock-tree databases of this record were stitched by the old script.
- Detailed routing: 31,618 violations after the first iteration, spread over
  the whole logic area and most of them on M2 pin access, while the cells sit
  in a band across the middle of the core and leave its north-west and
  south-west corners almost empty (``routed.png``). The placement density and
  the 11,000 hold buffers inserted after the tree (where ``core_clk`` has
  217 ps of skew over its registers) are the first candidates; neither was
  changed in this run.
- ``rtl``: synthesis merges and re-encodes registers, so the comparison with
  the RTL rests on random runs. Keeping the registers' names through
  synthesis, or listing the moved ones, is open.
