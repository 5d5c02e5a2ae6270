First clock tree
================

Run: ``make flow-cts`` in ``build/flow`` after the third placement, on
commit 2e57ddc with the clock-tree hooks of commit 42d8272, 8 threads. The
tree took 51 s, the repair after it 721 s.

The tree builder was given BUFx4, BUFx8 and BUFx12 in LVT and a clock wire
estimate on M5. The SRAM clock pins were held back and joined to the register
tree after it, one leaf buffer ahead of the flops. The SDC was then read again
for the port budgets, and setup and hold were repaired at both corners with a
10 ps hold margin.

Result
------

Setup was met after repair (+0.4 ps at the end of the setup pass, -4.2 ps
after legalization). Hold was not::

    [INFO RSZ-0046] Found 9154 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 19273 hold buffers.
        final |  0 | 19273 |  0 | +5.2% | -95.156 | -7413.732 | u_stats.g_slice[3].add_part[0]$_SDFFE_PP1P_/SI

Cause
-----

The worst hold paths were shift paths between neighbouring flops of a chain
that sit behind different clock gates. At the fast corner, with placement
parasitics::

    238.0 ^ u_stats.g_slice[3].read_word[124]$_DFF_P_/CLK   (behind the capture gate)
    270.0 v u_solver.u_bank.hold_q[42]$_DFFE_PP_/SI
    318.2 ^ u_solver.u_bank.hold_q[42]$_DFFE_PP_/CLK        (ungated tree, 8 delay buffers at its root)
    -61.3   slack (VIOLATED)

The tree builder sees the clock gates as sinks of one tree and the ungated
flops as another, and balances the two only by a chain of delay buffers at the
root of the second. The groups behind the 187 clock gates then differ by the
depth of their own small trees. At the fast corner the mean arrival of a group
ranged from 287 ps (``u_blocksum`` phase 2, 504 flops) to 383 ps (``g_lane[8]``
accumulators), and the ungated flops averaged 317 ps. Chains stitched by
location cross between groups every few flops, and so do many functional
paths, so 9,154 endpoints missed hold.

Fix
---

Of the 19,273 hold buffers, 6,258 drove a scan input directly and most of the
rest drove those. After the repair 980 shift paths and 614 functional paths
still missed hold.

Two changes were tried from the same placed database, each with 5 threads:

* Balancing the gated groups. A script measured the mean arrival of every
  group at the slow corner and put chains of buffers at the clock input of each
  gate and at the root of the ungated tree. Three passes added 995 buffers and
  cut the largest shortfall from 172.5 to 36.1 ps, but the latest group moved
  from 624 to 690 ps as buffers overshot. Setup then missed by 35 ps during
  repair, and 6,522 endpoints missed hold. Not adopted, and the run was
  stopped.
* Reordering each chain by leaf clock net once the tree exists
  (``flow/scan_reorder.tcl``). A chain keeps the flops that stitching by
  location gave it, and the flops of one leaf net now follow each other, so
  only the steps between leaf nets see the skew of the tree.

The second run gave::

    Scan reorder: 16 chains reordered by leaf clock net, 6 idle buffers removed
    [INFO RSZ-0094] Found 636 endpoints with setup violations.
    [INFO RSZ-0046] Found 3976 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11011 hold buffers.
    worst slack max -0.54
    worst slack min 9.24

.. list-table:: After the tree and its repair, placement parasitics, both corners
   :header-rows: 1

   * - Run
     - Hold endpoints before repair
     - Hold buffers
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Chains in location order
     - 9,154
     - 19,273
     - -4.2
     - -95.2
   * - Gated groups balanced
     - 6,522
     - stopped
     - -35 (during repair)
     - stopped
   * - Chains reordered by leaf net
     - 3,976
     - 11,011
     - -0.5
     - +9.2 (10 ps margin)

The reordered run is the one routed. The spread of arrival between gated
groups is unchanged, and 11,011 hold buffers is still many. The next step is
a tree that balances the gated branches itself.

Checks on the reordered run
---------------------------

``scripts/scan_shift.py`` on a netlist written from ``4_1_cts.odb``
(116,621 instances, 6,398 physical-only left out) shifted 1,166 cycles
through all 16 chains and compared 1,037 bits of each ``scan_out``::

    chains .../scan_chains.tsv: 17619 flops and 1 lockup latches, lengths 1101 to 1102
    times: parse and trace 6 s, compile 18 s, simulation 349 s
    SCAN SHIFT PASS

``make check-clocks`` on the same database, placement parasitics, late
arrivals of the active edge (ps):

=========== ====== ======= ===== ===== ===== =====
Clock       Corner Sinks   Min   Mean  Max   Skew
=========== ====== ======= ===== ===== ===== =====
core_clk    slow   17,383  452.1 548.6 634.1 182.1
core_clk    slow   9 SRAM  526.2 559.5 607.9 81.7
core_clk    fast   17,383  279.7 327.1 384.2 104.5
core_clk    fast   9 SRAM  308.5 332.8 369.6 61.1
cfg_clk     slow   237     205.4 220.7 233.3 27.9
cfg_clk     fast   237     113.0 124.2 131.4 18.4
=========== ====== ======= ===== ===== ===== =====

The check fails on ``core_clk``, whose skew is three times the 60 ps that it
holds the registers to. The spread is that of the gated groups above.
