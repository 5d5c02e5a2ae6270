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

Detailed routing
----------------

The router ran from the global-routing database on 14 threads with up to 40
iterations (commit 239d6d8) and no ECO after it. It ended clean after five
iterations, in 1 h 52 min 48 s of routing and 1 h 59 min for the whole step,
at a peak of 42.2 GB of the machine's 47::

    [INFO DRT-0199]   Number of violations = 28864.     (first iteration, 31 min 14 s)
    [INFO DRT-0199]   Number of violations = 2930.      (second, 46 min 38 s)
    [INFO DRT-0199]   Number of violations = 1631.      (third, 24 min 31 s)
    [INFO DRT-0199]   Number of violations = 15.        (fourth, 9 min 49 s)
    [INFO DRT-0199]   Number of violations = 0.         (fifth, 31 s)

The first iteration left about as many violations as in the third routing
run (29,785), most of them end-of-line and recheck markers on M2; the second
cleared nine in ten of them. The third routing run's router had been stopped
during its second iteration, so it never reached this point. The routed wire
is 866,379 um with 1,103,715 vias.

Finishing and sign-off
----------------------

Fill, the final report and the GDS took 12 minutes (``make`` target
``finish`` on 8 threads). ``signoff run --record -j 10`` then ran for
47 minutes beside a clean-clone CI run, with the pending rows of the third
routing run, less the ``rtl`` row::

    SIGNOFF FAIL alf_est (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three failures are pending rows under which nothing fails any more::

    FAIL  routing      6 of 7 items passed, 2532 s
            fail pending/*: nothing fails under the pending row alf_est:routing: remove the row
    FAIL  drc          3 of 4 items passed, 2754 s
            fail pending/*: nothing fails under the pending row alf_est:drc: remove the row
            note: the deck ran on 105 of the die's 522 windows; --seed draws others
            note: 60135 markers lie in 16 rules that stock blocks break too, and are not judged
    FAIL  lvs          7 of 8 items passed, 622 s
            fail pending/*: nothing fails under the pending row alf_est:lvs: remove the row
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

These rows are removed, which leaves the run open on slack, clocks and
electrical. ``rtl``, ``equiv`` and ``gatesim`` pass, so the routed netlist
equals the RTL as well as the synthesised netlist. The figures, against the
third routing run:

.. list-table::
   :header-rows: 1

   * - Item
     - Third routing run
     - Fourth routing run
   * - router's violations
     - 29,785 (stopped after one iteration)
     - 0
   * - ``routing``, ``drc``, ``lvs``
     - fail (16,786 by the check, 13 rules, 1,369 shorts)
     - pass
   * - ``rtl``
     - 3,422 registers differ
     - pass
   * - setup at SS
     - -107.7 ps, 56 endpoints, -1.75 ns
     - -36.7 ps, 34 endpoints, -0.67 ns
   * - hold at FF
     - -36.8 ps, 123 endpoints
     - -2.4 ps, 13 endpoints, -0.02 ns
   * - hold at TT
     - -14.7 ps, 6 endpoints
     - met
   * - slew over the limit at SS
     - 53 pins, worst 601 ps
     - 77 pins, worst 570 ps
   * - port registers from the mean at SS
     - 108 ps, 145 of 303 over 50 ps
     - 107 ps, 20 of 303 over
   * - clock-pin slew at TT
     - 183 ps, 60 pins
     - 228 ps, 64 pins
   * - power in the workload, TT
     - 67.4 mW
     - 67.1 mW
   * - static IR drop, VDD
     - 1.07%
     - 1.01% (7.1 mV)

The worst setup path is again the adder of a statistics slice: from
``u_stats.g_slice[2].addend_word[66]`` into ``u_stats.write_word[367]``,
with the capture clock 26 ps before the launch clock::

    0.4588 ^ u_stats.g_slice[2].addend_word[66]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.7275 v _102310_/Y (MAJx2_ASAP7_75t_SL)
    1.4486 v u_stats.write_word[367]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.4328 ^ u_stats.write_word[367]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0367   slack (VIOLATED)

The worst clock-pin slew is on a leaf net of the capture clock of statistics
slice 2: one ``BUFx8`` at x = 99 um drives 15 flops spread from x = 99 to
211 um along the SRAM row (odb query of ``6_final.odb``). The tree builder
clustered that gated group's sinks over 112 um.

The project's own checks on the final database and netlist, run one after
the other after the sign-off run (one thread each)::

    scan-shift: passed          (16 chains of 1,096 to 1,097 flops and the lockup latch, 1,161 shift cycles, 1,025 scan_out bits compared)
    xcheck-netlist: passed      (both resets released in either order)
    utilization-final: passed   (105,161 logic cells, 55.99%)
    vt-final: passed            (SLVT 7.73% of cells)
    clocks-final: FAILED        (core_clk 198.3 ps at SS and 124.2 ps at FF over registers)

    core_clk   slow   registers    17316     423.9     508.9     622.2    198.3
    core_clk   slow   macros           9     497.0     510.4     530.0     33.0
    core_clk   fast   registers    17316     249.2     290.6     373.3    124.2
    cfg_clk    slow   registers      236     174.1     190.1     202.1     27.9

The routed picture (``make flow-image IMAGE_ODB=.../6_final.odb
IMAGE_NAME=final4``, committed as ``fourth_routing_routed.png``):

.. image:: fourth_routing_routed.png

ECO stage
---------

``make flow-eco FLOW_CORES=12`` was started on the routed database once the
sign-off run's timing was in. On the flow's extraction it read the sign-off
run's slacks (setup -36.7 ps, hold -4.7 ps against -2.4). Its repair then
met both, on the flow's extraction for the nets it left alone and estimates
for the nets it made, and gave 1,338 nets to the router::

    ECO before, worst over both corners
    worst slack max -36.7
    worst slack min -4.7
    [INFO RSZ-0034] Found 19 slew violations.
    [INFO RSZ-0038] Inserted 23 buffers in 19 nets.
        final |       0 |      17 |        0 |      0 |     7 |    +0.0% |    1.494 |        0.0 |        0.0 |      0 | u_stats.write_word\[367\]$_DFF_P_/D
    [INFO RSZ-0046] Found 611 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 618 hold buffers.
    ECO: 660 cells new or resized, 0 removed
    ECO: 1338 nets to route again

Its detailed route then ran in the same session on 12 threads. Twelve
minutes into the router's first iteration (20% of it, no violations yet
counted) the session held 46.7 GB of the machine's 47, against the 42.2 GB
peak of the detailed route alone, since the extracted parasitics and the
timer stay loaded beside the router. It was stopped there; the routed
database of the detailed route is unchanged. The stage needs to route in a
session of its own, without the timer and the parasitics, or with fewer
router threads, before it can run on this machine.

What the next run starts from
-----------------------------

- The ECO stage on this run's routed database (``make flow-eco``, which
  keeps the detailed route as ``5_2_route_drt.odb``), with its route moved
  into a session of its own so that it fits in the machine's memory, then
  the finishing stages and a sign-off run. Once its incremental route has
  run clean, ``make signoff`` should run it between the route and the
  finishing stages.
- The clock-pin slew comes from leaf nets of clock-gated groups that the tree
  builder clustered over up to 112 um (the statistics slices' capture and
  write-word groups along the SRAM row). A smaller sink-cluster diameter for
  the tree, or leaf buffers added after it on the long leaf nets, are to be
  judged on the clock-tree database with the own clock check.
- The port registers' spread (107 ps at SS) and the skew over the registers
  (198 ps at SS routed) still come from the balance between clock-gated
  groups.
- Detailed routing takes about two hours on 14 threads at 42 GB, which
  leaves no room on this machine for a second routing run beside it. Most
  of the first iteration's violations are end-of-line and recheck markers on
  M2 at the cell pins.
