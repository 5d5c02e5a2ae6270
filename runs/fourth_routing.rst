Fourth routing
==============

Run: the whole flow from an empty flow folder in ``build/flow``, with the
synthesis settings of commit d245544 that keep the RTL's registers
(``-noabc -nofsm -nordff`` and flop start values, ``runs/register_names.rst``),
the RTL of commit 8a48dca as frozen, and the flow of commit f7abdce, whose
global routing runs the stock timing repair again. Synthesis to global
routing ran on 6 threads (``make`` through the flow's stages with
``SKIP_REPORT_METRICS=1``), beside the detailed route of the third routing
run's database on 8 threads. Detailed routing ran on 14 threads with the
settings of commit 239d6d8 (up to 40 iterations), with the ECO hook left out
on the command line (``POST_DETAIL_ROUTE_TCL=``), so that the routed database
could be judged before the ECO stage.

Synthesis, floorplan and placement
----------------------------------

Synthesis took 7 min 24 s and gave 96,456 cells, as in the side probe of
``runs/register_names.rst``. After the swap to scan flops the floorplan held
14,382 um2 of standard cells in the frozen core::

    Floorplan: cells 14382.1 um2, macros 11938.1 um2, core 279.936 x 174.960 um, utilization 53.7%

Global placement took 28 min 27 s, with 43.1% of the free area used against
the target density of 0.50. ``make report-units`` on the resized database
(``3_4_place_resized.odb``, ideal clocks, SS) read -98.8 ps, against -62.4 ps
in the third placement, with the solver's bank datapath the worst unit::

    u_classify       -19.3      -0.10        6  u_classify.hv_product[33]$_DFF_P_/D
    u_solver         -98.8      -4.19      175  u_solver.u_bank.rd_q[84]$_SDFF_PP0_/D
    u_stats          -56.5      -1.04       43  u_stats.write_word[354]$_DFF_P_/D
    total            -98.8      -5.33      224

No setup repair with ideal clocks (``make place-timing``) was run on this
placement.

Clock tree
----------

The tree and its repair took 17 min 30 s. All nine SRAMs joined leaf nets of
the register tree. The setup repair after the tree ended with no failing
endpoint, where the third routing run's ended at -50.3 ps with 15, and hold
needed 4,315 buffers in place of 5,538::

    [INFO RSZ-0094] Found 884 endpoints with setup violations.
        final |      16 |     882 |       63 |     18 |    56 |    +0.1% |    0.056 |        0.0 |        0.0 |      0 | u_stats.write_word\[125\]$_DFF_P_/D
    [INFO RSZ-0046] Found 2625 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4315 hold buffers.
    worst slack max -3.71
    worst slack min 6.46

The own checks on ``4_cts.odb`` (placement parasitics)::

    core_clk   slow   registers    17316     493.2     560.8     645.5    152.3
    core_clk   slow   macros           9     537.5     556.9     575.9     38.4
    core_clk   fast   registers    17316     301.2     336.4     444.9    143.6
    core_clk   fast   macros           9     316.7     330.3     353.8     37.1
    cfg_clk    slow   registers      236     198.8     216.5     229.0     30.1
    ok    utilization 55.86%, at most 65%
    ok    SLVT is 7.35% of cells, at most 25%

Skew over the registers still fails the own check's 60 ps (152.3 ps at SS,
against 181.6 in the third routing run); the SRAMs' clocks spread over
38.4 ps.

Global routing
--------------

Global routing took 35 min 20 s, against 56 min 48 s in the third routing
run. It cleared its overflow in 5 extra rounds, with 1,055,789 um of wire::

    M2              537959        285717           53.11%             0 /  0 /  0
    M3             1030643        372453           36.14%             0 /  0 /  0
    M4             1165458        411063           35.27%             0 /  0 /  0
    M5             1251962        146776           11.72%             0 /  0 /  0
    M6             1072340        274591           25.61%             0 /  0 /  0
    M7             1089151         13534            1.24%             0 /  0 /  0
    Total          6147513       1504134           24.47%             0 /  0 /  0

On global-route parasitics setup started at -93.4 ps (599 endpoints) and
the repair ended at -16.5 ps with one endpoint, where the third routing run
ended at -95.3 ps with 25. Hold then missed at 514 endpoints by up to
44.3 ps, and its repair met them all with the 10 ps margin using 161 buffers,
where the third routing run's repair ended at -28.4 ps after 1,704::

        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -93.409 |    -9278.3 |   -10887.2 |    599 | u_stats.g_slice\[1\].carry_kept$_DFF_P_/D
     final |       7 |     760 |       80 |      1 |    99 |    +0.0% |  -16.508 |     -128.5 |      -16.5 |      1 | u_stats.g_slice\[1\].carry_kept$_DFF_P_/D
    [INFO RSZ-0046] Found 514 endpoints with hold violations.
     final |       0 |     161 |            0 |    +0.1% |  10.001 |   0.000 | u_stats_b0_m2.u_ram/wd_in[36]
    [INFO RSZ-0032] Inserted 161 hold buffers.

The worst setup endpoint is the same as in the third routing run, the carry
kept by a statistics slice, but 79 ps nearer. The netlist that keeps the
RTL's registers and encodings met setup after the tree and came within
17 ps of it at global routing, where the third routing run's netlist stayed
50 and 95 ps short; the resized placement alone (above) read it 36 ps worse.

``signoff run signoff/alf_est.toml --only rtl -D stage=5_1_grt`` (one job,
576 s) compared the global-routing database with the RTL and passed every
item; the only failure was the pending row ``alf_est:rtl``, under which
nothing failed any more. The check notes that 45 of its 54,162 compare points
(``u_classify.diag_product[13]`` and others) rest on 20,000 random cycles
rather than a proof::

    FAIL  rtl          7 of 8 items passed, 576 s
            fail pending/*: nothing fails under the pending row alf_est:rtl: remove the row
