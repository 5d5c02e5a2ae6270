Eighth routing
==============

The eighth run adds a second round to the ECO stage and runs it on the
seventh run's result (``5_2_route.odb`` of the flow of commit e899ee8, kept
as ``5_2_route_eco1.odb``). The seventh run's one open sign-off item was
slew over 320 ps on 20 pins at SS, all loads of 11 ``BUFx2`` wire buffers
that the first round's repair had inserted. The flow's own extraction of
that route reads the same pins with the same figures as the sign-off
(``_107710_/B`` 418.2 ps, 20 pins), so the second round can judge the class
on its own extraction.

Cause
-----

Two sessions on the seventh run's database (outside the flow, extraction as
in the ECO stage) ran ``repair_design -slew_margin 10``, once without
estimates, as the first round runs, and once after
``estimate_parasitics -placement``:

- Without estimates the session warns ``EST-0027`` (wire load models) and
  every net that the repair creates has no wire. The new buffers came out
  as ``BUFx2`` with 0.000 fF of wire on nets of up to 85 um.
- With estimates first and the extraction read after them, the extracted
  nets keep their extraction (slack and slew before repair were the same to
  the digit) and a new net is estimated from its Steiner tree: the same new
  buffers came out as ``BUFx12f`` with about 15 fF of wire.
- In both sessions ``repair_design`` left 8 of the 20 pins untouched, at
  the same slew. Their drivers are the first round's ``BUFx2`` buffers
  (``wire19897`` at x = 208 um, 44 fF of extracted wire to two loads 38 and
  82 um to the west at the same height; its route climbs from y = 55 um to
  98 um and back, on M2 to M5). Sized up on the same extraction with ``replace_cell``, the
  worst load fell from 418 ps to 342 (``BUFx4f``), 320 (``BUFx6f``), 290
  (``BUFx12f``) and 283 ps (``BUFx16f``); the wire alone adds about 250 ps.

The estimate is low for these nets (15 fF against 44 fF extracted), so a
new buffer is sized for a lighter wire than it gets. The extracted wire of
an existing net is what the sizing below uses.

Second round (commit 82b1baf)
-----------------------------

``flow/eco2_run.tcl`` reads the first round's database and its own
extraction. Every buffer that drives a load over the limit is sized up, one
drive strength at a time, until all loads of its net are 20% under the limit
on the extracted wire. The session then estimates all nets from placement,
reads the extraction again over them, and repeats the first round's repair
(electrical repair 20% under the limits, setup to 10 ps, hold to 10 ps, the
electrical repair again, hold again). ``flow/eco2_route.tcl`` routes the
whole block again from the global routes. The make target keys each round
by the content of its sources and of its input database.

Attempt A kept the untouched wires, with a margin of 10% (its scripts were
not committed in that form). Its repair sized
the 11 buffers to ``BUFx4f`` to ``BUFx12f``, inserted 6 buffers in 5 nets
and 66 hold buffers, and gave 164 nets new global routes. Its detailed route
did not converge:

.. code-block:: text

    Completing 20% with 0 violations.
    elapsed time = 00:04:43, memory = 37139.04 (MB).
    Completing 30% with 1284435 violations.
    Completing 60% with 2033660 violations.
    Completing 80% with 2796817 violations.
    elapsed time = 00:18:21, memory = 45538.75 (MB).

It was stopped at 46.9 GB of the machine's 47. The same route on the same
database, with the guides of every net that kept its wire removed (track
assignment then took 827 wires instead of 475,627), counted 1,284,537
violations at 30% as well and was stopped. The cause is not found; the
fourth run's ECO had met a similar count with kept wires (1,235,610 at
30%). Attempt B (the
commit above) routes the whole block again, so its margin is the first
round's 20%.

Attempt B: ``make flow-eco flow-final FLOW_CORES=14`` (the first round up to
date, the second round run):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - second round's repair, flow's extraction
     - 4 min
     - before: setup +18.2 ps, hold -1.7 ps, 20 slew violations; 11 wire
       buffers sized from ``BUFx2`` to ``BUFx6f`` (2), ``BUFx12f`` (3) and
       ``BUFx16f`` (6), worst load 278.4 ps, none over the limit; then 34
       buffers in 36 nets, no setup endpoint under the margin, 69 hold
       buffers; setup +18.2 ps and hold +10.0 ps on the session's figures;
       114 cells new or resized, 221 nets given new global routes
   * - detailed route of the whole block
     - 1 h 25 min, 41.3 GB peak
     - 29,840 violations after the first iteration, then 3,551, 1,857, 40,
       1, 1 and 0
   * - fill, final report, GDS
     - 9 min
     - setup +18.34 ps, TNS 0; hold +10.60 ps; no pin over the slew or
       capacitance limits

Four of the 11 sized buffers stayed above the 256 ps target at the largest
size (the wire alone is most of it), and the electrical repair after them
left their nets as sized, so those nets were 13% to 19% under the limit
rather than 20% when the route started. The route that followed kept them
under the limit.

Own checks on the final database (``make xcheck-netlist scan-shift
clocks-final utilization-final vt-final``)::

    xcheck: PASS after 102 s
    shifted 1181 cycles, compared 1029 scan_out bits ... SCAN SHIFT PASS
    FAIL  core_clk skew 144.9 ps over registers at the slow corner, above 52 ps
    FAIL  core_clk skew 81.4 ps over registers at the fast corner, above 52 ps
    ok    utilization 56.21%, at most 65%
    ok    SLVT is 7.36% of cells, at most 25%

The clock tree is the sixth run's, so its skew is unchanged.

The placement coloured by unit (left) and the routed block (right); the
placement is the sixth run's, with the cells of both ECO rounds:

.. image:: eighth_routing_units.png
   :width: 49%

.. image:: eighth_routing_routed.png
   :width: 49%

Sign-off
--------

Four runs on commit 181bd63, each in a checkout of its own: the block's
record run (``signoff run signoff/alf_est.toml --record``,
``build/signoff_rec8``) and release run (``--release``,
``build/signoff_rel8``), then the Vt ECO's record and release runs
(``signoff/alf_est_eco.toml``). The four ran side by side at first, and the
machine's 47 GB did not hold them: the block's record run lost its
``routing`` check to the kernel's out-of-memory kill (``openroad exited with
-9``), and the ECO's record run was killed whole. The block's ``routing``
check was run again with ``--only routing --record``
(``build/signoff_rec8_routing``, passed) and the ECO's record run again on
its own (``SIGNOFF PASS alf_est_eco: 29 passed``, ``record`` not compared
while it writes). ``runs/signoff.csv`` holds the figures of these record
runs for both configurations.
The block's release run::

    PASS  electrical   13 of 13 items passed, 1280 s
    PASS  slack        36 of 36 items passed, 1284 s
    PASS  clocks       16 of 16 items passed, 2233 s
    PASS  routing      6 of 6 items passed, 2994 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS alf_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh run
     - Eighth run
   * - Setup at SS (ps)
     - +18.2
     - +18.3
   * - Hold at FF (ps)
     - +1.2 (``u_solver.u_bank.row_q[17]`` into SRAM ``u_stats_b0_m3`` ``wd_in[17]``)
     - +8.9 (same path)
   * - Worst data slew, SS / TT / FF (ps, limit 320)
     - 418 / over on 11 pins / over on 1 pin
     - 271.8 / 257.5 / 255.8, no pin over
   * - ``core_clk`` port registers from their mean, SS (ps, limit 50)
     - 48.3
     - 48.2
   * - Clock-pin slew at TT (ps, limit 60)
     - 48.3
     - 46.1
   * - Static IR drop, VDD and VSS
     - 0.96%, 0.81%
     - 0.97%, 0.82%
   * - Power in the workload at TT (mW), leakage
     - 66.88, 1.345
     - 66.88, 1.345
   * - Standard cells routed (logic)
     - 103,784
     - 103,887
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20

The worst paths of each path group at each corner in ``func``, from the
release run's ``setup.rpt`` and ``hold.rpt`` (five a group; the group
``path`` holds the bounded crossings into the solver's clip registers)::

    setup SS   +18.3  core_clk g_lane[8].u_lane.g_acc[4].g_used.acc[4] -> g_lane[8].u_lane.g_acc[1].g_used.acc[26]
               +18.4  core_clk g_lane[8].u_lane.g_acc[4].g_used.acc[4] -> g_lane[8].u_lane.g_acc[4].g_used.acc[26]
               +19.0  core_clk g_lane[8].u_lane.g_acc[4].g_used.acc[4] -> g_lane[8].u_lane.g_acc[3].g_used.acc[26]
               +19.0  core_clk g_lane[8].u_lane.g_acc[4].g_used.acc[4] -> g_lane[8].u_lane.g_acc[0].g_used.acc[26]
               +19.4  core_clk g_lane[8].u_lane.g_acc[4].g_used.acc[4] -> g_lane[8].u_lane.g_acc[2].g_used.acc[24]
              +430.1  path     u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[16]
              +444.9  path     u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[17]
              +446.8  path     u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[18]
              +448.5  path     u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[5]
              +449.7  path     u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[23]
    setup TT  +271.9  core_clk u_stats.g_slice[1].read_word[100] -> scan_out[8]
              +279.3  core_clk u_stats.g_slice[3].chunk_word[7] -> scan_out[12]
              +283.1  core_clk u_in_buf.in_ready -> in_ready
              +290.8  core_clk u_solver.u_dp.acc_carry[34] -> u_solver.u_dp.total[67]
              +291.8  core_clk u_solver.u_merge.cls[1] -> u_solver.u_merge.live_pairs[5]
              +606.2  path     u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[16]
              +613.8  path     u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[17]
              +615.0  path     u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[18]
              +615.7  path     u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[5]
              +617.2  path     u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[21]
    setup FF  +310.8  core_clk u_stats.g_slice[3].chunk_word[7] -> scan_out[12]
              +321.9  core_clk u_stats.g_slice[1].read_word[100] -> scan_out[8]
              +332.7  core_clk u_in_buf.in_ready -> in_ready
              +354.1  core_clk u_solver.u_dp.u_mul.rows[165] -> scan_out[10]
              +358.9  core_clk u_solver.u_dp.u_mul.rows[24] -> scan_out[13]
              +701.5  path     u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[16]
              +707.8  path     u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[17]
              +708.5  path     u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[5]
              +708.7  path     u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[18]
              +710.0  path     u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[21]
    hold  SS   +20.5  core_clk u_solver.u_dp.u_div.remainder[4] -> u_solver.u_dp.u_mul.rows[152]
               +22.9  core_clk u_solver.u_dp.u_mul.rows[97] -> u_diff.gather_q[54]
               +24.4  core_clk u_stats.g_slice[1].read_word[105] -> u_stats.write_word[133]
               +25.1  core_clk g_lane[12].u_lane.add_3[2] -> g_lane[12].u_lane.g_acc[0].g_used.acc[0]
               +25.3  core_clk g_lane[12].u_lane.add_3[2] -> g_lane[12].u_lane.g_acc[1].g_used.acc[0]
               +28.6  cfg_clk  u_regs.res_addr[7] -> u_regs.held_clip[21]
               +29.9  cfg_clk  u_regs.ctrl[1] -> u_regs.held_ctrl[1]
               +30.3  cfg_clk  u_regs.wdata_q[27] -> u_regs.lambda[27]
               +30.7  cfg_clk  u_regs.reg_rdata[19] -> u_regs.clip[23]
               +32.8  cfg_clk  u_regs.ctrl[0] -> u_regs.held_ctrl[0]
    hold  TT   +15.1  core_clk g_lane[12].u_lane.g_acc[0].g_used.acc[2] -> g_lane[12].u_lane.g_acc[0].g_used.acc[12]
               +15.3  core_clk g_lane[12].u_lane.add_3[2] -> g_lane[12].u_lane.g_acc[0].g_used.acc[0]
               +15.5  core_clk g_lane[12].u_lane.add_3[2] -> g_lane[12].u_lane.g_acc[1].g_used.acc[0]
               +15.6  core_clk g_lane[11].u_lane.add_3[1] -> g_lane[11].u_lane.g_acc[2].g_used.acc[0]
               +15.6  core_clk u_classify.lap[83] -> u_classify.lap[6]
               +18.6  cfg_clk  u_regs.reg_rdata[19] -> u_regs.clip[23]
               +19.6  cfg_clk  u_regs.lambda[11] -> u_regs.reg_rdata[18]
               +20.4  cfg_clk  u_regs.res_addr[7] -> u_regs.held_clip[21]
               +21.1  cfg_clk  u_regs.wdata_q[27] -> u_regs.lambda[27]
               +22.3  cfg_clk  u_regs.lambda[12] -> u_regs.held_lambda[12]
    hold  FF    +8.9  core_clk u_solver.u_bank.row_q[17] -> u_stats_b0_m3.u_ram
                +9.5  core_clk u_in_buf.g_row[5].g_window.g_sample[5].sample[1] -> u_in_buf.work_window[431]
                +9.5  core_clk u_solver.u_dp.u_mul.rows[102] -> u_solver.u_dp.acc_sum[36]
                +9.7  core_clk u_solver.u_bank.row_q[38] -> u_stats_b1_m3.u_ram
                +9.7  core_clk u_in_buf.g_row[5].g_window.g_sample[6].sample[1] -> u_in_buf.work_window[441]
               +10.8  cfg_clk  u_regs.reg_rdata[19] -> u_regs.clip[23]
               +11.6  cfg_clk  u_regs.lambda[12] -> u_regs.held_lambda[12]
               +12.0  cfg_clk  u_regs.lambda[11] -> u_regs.reg_rdata[18]
               +12.3  cfg_clk  u_regs.res_addr[7] -> u_regs.held_clip[21]
               +12.7  cfg_clk  u_regs.ctrl[1] -> u_regs.held_ctrl[1]

Two SRAM inputs are among the five worst hold endpoints of ``core_clk`` at
FF, with +8.9 and +9.7 ps over their 50 ps of hold under the early SRAM
clock. The second round repaired hold to 10 ps on the flow's extraction,
which reads both corners from one set of rules; the sign-off's FF figure is
1.1 ps lower.

The Vt ECO on this database and its release run are in ``runs/vt_eco.rst``
(``SIGNOFF PASS alf_est_eco``, 17,552 cells swapped, RVT 82.97%).

Open
----

- **Skew** over all ``core_clk`` registers, 144.9 ps at SS against the own
  check's 52 ps, unchanged tree (``signoff/pending``).
- **Hold margin at SRAM inputs**, +8.9 ps at FF on the closed database,
  under the flow's 10 ps.
- **Slew after the Vt ECO**, 313.8 ps at SS, 6 ps under the limit.
- The ECO stage still routes the whole block in each round, 1 h 25 min
  each. The route that keeps the untouched wires did not converge, for a
  cause not found.
- The first round's "nothing to repair" test calls
  ``sta::max_fanout_violation_count``, which crashed OpenROAD (signal 11 in
  ``sta::CheckFanouts::check``) in a trial session on this database, where
  no fanout limit is set. The first round never reaches that call while hold
  misses, as on every run so far; the second round does not call it.
- ``make signoff`` was not run as one command from a clean checkout: the
  second round was run on the seventh run's first round, whose database and
  sources were unchanged, and the checks as separate targets.
- Four sign-off runs side by side exceed the machine's memory.
