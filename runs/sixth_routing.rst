Sixth routing
=============

The sixth run rebuilds the whole block from the RTL of commit 84b6a8b, in
which the statistics row add is split into a chunk-sum cycle and a carry
cycle, with the flow of commit f4cb478 (gate copies by location, bounded
leaf clusters, balanced levels, an own buffer per SRAM clock pin, chain ends
near the ports' mean arrival, transition targets, test ports free for
repair). The machine was new, so every stage ran from an empty build folder.

Run
---

``make place FLOW_CORES=8``, then ``make flow-grt FLOW_CORES=8``, then
``make flow-route FLOW_CORES=14``, then ``make signoff FLOW_CORES=14
SIGNOFF_ARGS='--record -j 12'``, which found the route up to date and ran the
ECO stage, the finishing stages, the sign-off run and the own checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min 39 s
     - 95,164 cells (96,456 with the old row add)
   * - global placement, chains stitched
     - 12 min 50 s
     - 17,867 scan flops in 16 chains of 1,116 to 1,117
   * - resizing, detailed placement
     - 5 min 31 s
     - setup -98.3 ps at SS on placement parasitics (a ``cfg_clk`` crossing
       into the solver's clip register, then an SRAM input of slice 2)
   * - clock tree and repair
     - 13 min 53 s
     - 124 of 186 gates cut into 430 copies; setup +19.6 ps and hold +4.5 ps
       after repair, 3,627 hold buffers
   * - global routing and repair
     - 19 min 2 s
     - no overflow (24.65% of the resources, M2 52.1%), 73 slew nets
       buffered, setup +19.4 ps and hold +9.9 ps after repair, 290 hold
       buffers
   * - detailed routing
     - 1 h 25 min, 43.2 GB peak
     - 29,826 violations after the first iteration, 3,425, 1,754, 37, 3, 2,
       2, then 0 after the eighth
   * - ECO stage, repair on the flow's extraction
     - 6 min
     - before: setup +16.5 ps, hold -1.8 ps (worst over SS and FF); 20 slew
       nets buffered, 507 hold buffers (most at scan inputs), setup +20.3 ps
       and hold +10.0 ps after repair; 533 cells new or resized, 1,050 nets
       given new global routes
   * - ECO stage, detailed route of the whole block from global routes
     - 1 h 19 min
     - 30,163 violations after the first iteration, 0 after the seventh
   * - fill, final report, GDS
     - 10 min
     - setup +18.0 ps on the final report's extraction
   * - sign-off run (``-j 12``)
     - 30 min
     - ``SIGNOFF FAIL``: 25 checks pass, ``slack`` and ``clocks`` fail only
       because their pending rows no longer match a miss, ``electrical``
       open

The placement coloured by unit (left) and the routed block (right):

.. image:: sixth_routing_placed_units.png
   :width: 49%

.. image:: sixth_routing_routed.png
   :width: 49%

Statistics slices 1 to 3 sit in the channels of their SRAM pairs, and slice
0 (red) west of the first pair. The lanes (orange) and block sums (dark
brown) share the south-west quarter.

Sign-off
--------

Setup and hold are met at every corner in both modes on the sign-off's own
extraction, and every clock item passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - Sixth run
   * - Setup at SS (ps)
     - -36.7
     - +18.0
   * - Hold at FF (ps)
     - -2.4
     - +8.3
   * - ``core_clk`` port registers from their mean, SS (ps, limit 50)
     - 107
     - 48.8
   * - Clock-pin slew at TT (ps, limit 60)
     - 228
     - 43.2
   * - Data slew misses at SS (pins)
     - 77 (worst 570 ps)
     - 34 (worst 345 ps)
   * - Skew over ``core_clk`` registers, SS and FF (own check, ps, limit 52)
     - 198.3 and 124.2
     - 145.9 and 82.1
   * - Static IR drop, VDD and VSS
     - 1.01%, not recorded
     - 0.96%, 0.82%
   * - Power in the workload at TT (mW)
     - 67.1
     - 66.9 (1.34 leakage)
   * - Standard cells routed (logic)
     - 105,161
     - 103,681

The worst paths of each path group at each corner in ``func``, from the
sign-off's ``setup.rpt`` and ``hold.rpt`` (the group ``path`` holds the
bounded crossings into the solver's clip registers)::

    setup SS  +18.0  core_clk  u_stats.g_slice[1].addend_word[113] -> u_stats.g_slice[1].chunk_word[127]
              +23.9  core_clk  u_solver.u_dp.b_q[21] -> u_solver.u_dp.u_mul.rows[29]
              +25.7  core_clk  u_solver.u_dp.b_q[21] -> u_solver.u_dp.u_mul.rows[38]
              +26.1  core_clk  g_lane[8].u_lane.g_acc[4].g_used.acc[4] -> g_lane[8].u_lane.g_acc[2].g_used.acc[24]
              +26.6  core_clk  g_lane[8].u_lane.g_acc[4].g_used.acc[4] -> g_lane[8].u_lane.g_acc[1].g_used.acc[26]
             +433.8  path      u_regs.held_ctrl[1] -> u_solver.u_pic.pic_clip[16]
    setup TT +280.4  core_clk  u_stats.g_slice[1].read_word[100] -> scan_out[8]
             +282.5  core_clk  u_in_buf.in_ready -> in_ready
             +288.8  core_clk  u_solver.u_dp.acc_carry[34] -> u_solver.u_dp.total[67]
    setup FF +315.3  core_clk  u_stats.g_slice[3].chunk_word[7] -> scan_out[12]
             +331.5  core_clk  u_in_buf.in_ready -> in_ready
    hold SS   +23.2  core_clk  u_solver.u_dp.u_div.remainder[4] -> u_solver.u_dp.u_mul.rows[152]
              +28.7  cfg_clk   u_regs.res_addr[7] -> u_regs.held_clip[21]
    hold TT   +14.8  core_clk  g_lane[12].u_lane.g_acc[1].g_used.acc[1] -> g_lane[12].u_lane.g_acc[1].g_used.acc[13]
              +15.2  core_clk  g_lane[12].u_lane.g_acc[0].g_used.acc[2] -> g_lane[12].u_lane.g_acc[0].g_used.acc[12]
              +19.1  cfg_clk   u_regs.held_lambda[10] -> u_regs.lambda[19]
    hold FF    +8.3  core_clk  u_solver.u_dp.u_mul.rows[188] -> u_solver.u_dp.acc_sum[53]
               +8.8  core_clk  u_in_buf.g_row[5].g_window.g_sample[5].sample[1] -> u_in_buf.work_window[431]
               +9.0  core_clk  u_in_buf.g_row[5].g_window.g_sample[6].sample[1] -> u_in_buf.work_window[441]
               +9.1  core_clk  in_data[43] -> u_in_buf.beat_data[43]
               +9.4  core_clk  u_diff.dif_d[54] -> u_diff.dif_d[381]
              +11.3  cfg_clk   u_regs.reg_rdata[19] -> u_regs.clip[23]

The row add of the statistics slices, 36.7 ps short in the fourth run, is
still the worst setup path, now 18.0 ps clear. No SRAM input is among the
five worst hold endpoints of ``core_clk`` at FF, so every SRAM input keeps its
50 ps of hold with more than 9.4 ps to spare under the early SRAM clock.
The sign-off's ``clocks`` items::

    port_skew/func/SS/core_clk  0.048804 ns (at most 0.05), u_in_buf.beat_data[71]/CLK at 0.3769, mean 0.4257; 0 of 303 port registers over
    port_skew/func/FF/core_clk  0.028068 ns (at most 0.05)
    slew/func/TT                43.181 ps (at most 60), u_stats.g_slice[1].chunk_word[126]/CLK; 0 of 17868 pins over

Open
----

- **Slew.** 34 pins at SS, 32 at TT and 38 at FF are over 320 ps, by at most
  25 ps at SS and 39 ps at FF. Nearly all are loads of one select net
  (``net14584``, 106 loads over 13.5 x 11 um) that a BUFx10 from placement
  repair drives. The flow's repair saw it under the limit on its own
  estimates, and no fanout limit is set. The next run sets a fanout limit
  for repair so that such a net is split before routing.
- **Skew** over all ``core_clk`` registers is 145.9 ps at SS against the own
  check's 52 ps. The spread is between gated groups under balanced levels
  and single registers on upper tree nets. The setup and hold figures above
  already carry it.
- The ECO stage changed 533 cells for a 1.8 ps hold miss and its 10 ps margin,
  and so cost a full detailed route (1 h 19 min). The incremental route that
  keeps the other nets' wires is still untried since the fourth run's trial.
- ``make signoff`` ran ``clocks-final`` and failed on the skew. The other own
  checks passed: scan shift through all 16 chains (1,115 to 1,117 flops and
  the lockup latch, 17,867 flops), the four-state check on the netlist,
  utilization 56.16%, SLVT 7.33% (RVT 66.1%).
- The sign-off's timing on the tree database (``-D stage=4_cts``) cannot run,
  because its extraction needs routed nets. The tree was judged by the own
  check (128.1 ps at SS on placement parasitics) and the repair's figures.
