Ninth routing
=============

The ninth run balances the clock tree of ``core_clk`` in the ECO stage's
second round (commit 9cfb301, ``flow/clock_balance.tcl``) and runs that
round again on the eighth run's first-round route
(``5_2_route_eco1.odb``, the seventh run's route, unchanged). Its aim is
the project's own skew check, 52 ps over all registers at SS and at FF,
which every run so far had failed (144.9 ps and 81.4 ps in the eighth run,
with the sixth run's tree).

Cause
-----

The own clock check's arrivals of the eighth run's final database, read
by register with the chain of tree cells above each (a script outside the
repository, one corner loaded, 6_final.spef):

- The registers fall into 867 groups that share a clock gate, or a leaf
  buffer where no gate is above them. Within a group the arrivals spread by
  1.4 ps (median), 3.2 ps (90th percentile) and 19.2 ps at most. The
  groups' means spread from -58.9 ps to +84.3 ps around the mean of all
  registers (454.8 ps at SS). The skew is the spread between groups.
- The earliest groups are gates of the input buffer, the lanes' operand
  registers and the solver's bank (-59 to -44 ps); the latest are gates of
  the solver's data path and the forward path's stages 3 and 4 (+55 to
  +84 ps), behind up to five of the tree builder's ``delaybuf`` cells. The
  flow's ``-balance_levels`` is obsolete in this OpenROAD (``CTS-0132``);
  the tree builder balances with delay buffers on its own estimates.
- Group offsets compared between databases of the same run (standard
  deviation of the change of a group's offset, and the spread left if the
  groups had been balanced on the first one):

  .. list-table::
     :header-rows: 1

     * - From
       - To
       - Change of group offsets (SD, ps)
       - Spread left if balanced on the first (ps)
     * - tree database, placement estimates
       - final, extracted
       - 16.4
       - 109.8
     * - global routing, its estimates
       - final, extracted
       - 7.4
       - 52.6
     * - flow's detailed route, extracted
       - final, extracted (two full routes later)
       - 0.9
       - 23.9

So a balance made on the tree or at global routing cannot reach 52 ps, and
one made on an extraction carries to the next route. The ECO stage's
second round is the one stage that repairs on an extraction and then
routes the block again.

Balance (commit 9cfb301)
------------------------

In the second round, on the extraction of the first round's route:

- Groups more than 30 ps later than the mean get SLVT cells: the gate and
  the buffers below it (or the leaf buffer), and every tree buffer above
  whose groups are all late. A swap keeps every pin, so it runs while the
  extraction is still valid for every net.
- After the placement estimates are set and the extraction read over them,
  every group whose mean is early by more than half a buffer step gets a
  clock buffer behind its gate or leaf buffer (``BUFx4`` behind a gate,
  ``BUFx8`` behind a leaf buffer, which then drives the leaf's registers),
  in passes, until each group is within half a step of the target: the
  latest group less 15 ps at SS. The step is measured for each group after
  its first buffer. Only the head's own output net changes; the resizer
  estimates it and the new net from their Steiner trees.
- The round's repair (electrical, setup, hold) then runs on the balanced
  tree, and the whole block is routed again.

A trial session on the same database (outside the flow) gave the same
figures as the run below; its first version failed with ``EST-0104``
(inconsistent parasitics state), because cells taken out by netlist edits
outside the resizer left nets that the estimator had not seen. The
version run takes no cell out.

Run
---

``make flow-eco FLOW_CORES=14`` (first round up to date, second round
run), then ``make flow-final FLOW_CORES=14``:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - second round's session on the first round's extraction
     - 7 min
     - before: setup +18.2 ps, hold -1.7 ps, 20 slew violations; 11 wire
       buffers sized up as in the eighth run; 866 clock groups (253 leaf,
       612 gate, 1 register on an upper net); 49 late groups, 193 cells to
       SLVT (skew at SS 145.3 -> 104.5 ps); 979 clock buffers in four
       passes (760, 198, 20, 1); skew 38.8 ps at SS and 37.4 ps at FF on
       the session's parasitics; then setup -8.5 ps and hold -20.4 ps;
       repair: 34 buffers in 36 nets, 3 buffers and 18 cells resized for
       setup, 336 hold buffers; setup +11.1 ps, hold +10.0 ps, no slew or
       capacitance violation; 2,775 cells new or resized, 5,164 nets given
       new global routes
   * - detailed route of the whole block
     - 1 h 59 min, 42.0 GB peak
     - 30,859 violations after the first iteration, then 3,575, 1,941, 41,
       14, 14 and 0
   * - fill, final report, GDS
     - 9 min
     - setup +4.52 ps (capture at ``u_solver.u_merge.live_pairs[5]``,
       behind one of the new leaf buffers), no pin over the slew limit

Own checks on the final database::

    clock      corner sinks        count       min      mean       max     skew
    core_clk   slow   registers    17632     464.8     483.3     503.2     38.4
    core_clk   slow   macros           9     407.0     415.2     422.5     15.5
    core_clk   fast   registers    17632     263.4     276.4     301.4     38.0
    core_clk   fast   macros           9     234.5     240.1     245.1     10.5
    0 clock checks failed
    ok    utilization 56.69%, at most 65%
    ok    SLVT is 7.39% of cells, at most 25%

.. list-table::
   :header-rows: 1

   * - Figure (own checks, flow's final report)
     - Eighth run
     - Ninth run
   * - ``core_clk`` register skew, SS / FF (ps, limit 52)
     - 144.9 / 81.4
     - 38.4 / 38.0
   * - ``core_clk`` mean register arrival, SS (ps)
     - 454.4
     - 483.3
   * - SRAM clock pins before the register mean, SS (ps)
     - 39.6
     - 68.1
   * - Setup at SS, flow's final report (ps)
     - +18.34
     - +4.52
   * - Logic cells (own utilization check)
     - not kept from the eighth run's check
     - 106,339
   * - Utilization
     - 56.21%
     - 56.69%
   * - SLVT share
     - 7.36%
     - 7.39%

The balance moved the registers' mean 29 ps later, so the SRAM clock pins,
which hang one level above the leaf buffers, now come 68 ps before the
registers' mean at SS.

The placement coloured by unit with the cells of both ECO rounds (left)
and the routed block (right):

.. image:: ninth_routing_units.png
   :width: 49%

.. image:: ninth_routing_routed.png
   :width: 49%

Vt ECO
------

``make eco-apply eco-gds eco-vt`` on the ninth run's final database stopped
in its first swap session:

.. code-block:: text

    frozen   func   slow   setup     4.52 ps  hold    13.87 ps  RVT  65.89%  LVT  26.72%  SLVT   7.39%
    step  300.0 ps: 12546 cells swapped
    step 300     mend round 1: 2 failures, 12 cells swapped back
    Error: vt_swap.tcl, 33 Vt ECO: 1 failures with no swapped cell behind them: {u_stats.g_slice[2].chunk_word[126]$_DFF_P_/D max 4.51}

This record first read the stop as a miss of the closed database itself.
That was wrong: the endpoint has +5.80 ps there, over the margin, and the
swap took 1.3 ps from it through a side input of a path cell, which the
ECO's list of suspects did not hold (``runs/vt_eco.rst``, ninth routing
run's closed database). The paragraph below is kept as it was written.
The balance cost the flow's setup 13.8 ps (+18.3 to +4.5 ps): the second
round's repair met its 10 ps margin on the session's estimates (+11.1 ps),
and the new route and extraction read 6.6 ps less. The Vt ECO, its own
sign-off configuration and the hand-off views therefore still stand on the
eighth run's database (``runs/vt_eco.rst``), and ``make signoff`` fails at
its ``eco`` step on this database. The row ``vt_eco`` in ``signoff/pending``
holds this. A next run needs the second round to repair setup with more
margin on the balanced tree.

Sign-off
--------

Record run on commit b1f55ff, in a checkout of its own (``signoff run
signoff/alf_est.toml --record -j 6``, ``build/signoff_rec9``, 37 min)::

    PASS  electrical   13 of 13 items passed, 698 s
    PASS  slack        36 of 36 items passed, 700 s
    PASS  clocks       16 of 16 items passed, 1529 s
    PASS  routing      6 of 6 items passed, 2070 s
    PASS  drc          3 of 3 items passed, 2136 s
    PASS  mutants      2 of 2 items passed, 2193 s
    SIGNOFF PASS alf_est: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures. The release run of this database
and the Vt ECO's sign-off on it were not run.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Eighth run (release run, 181bd63)
     - Ninth run (record run, b1f55ff)
   * - Setup at SS (ps)
     - +18.3
     - +4.5 (``u_solver.u_merge.cls[1]`` -> ``live_pairs[5]``)
   * - Hold at FF (ps)
     - +8.9 (into SRAM ``u_stats_b0_m3``)
     - +6.3 (``u_fwd.stage[693]`` -> ``u_fwd.out_data[33]``)
   * - Port registers from their mean (sign-off figure ``port_skew_ns``, ps)
     - 48.2 at SS
     - 13.7
   * - Clock-pin slew at TT (ps, limit 60)
     - 46.1
     - 45.5
   * - Static IR drop, VDD
     - 0.97%
     - 1.02%
   * - Power in the workload at TT (mW), leakage, clock
     - 66.88, 1.345, not recorded here
     - 68.52, 1.354, 8.50
   * - Standard-cell area (um2)
     - 15,594
     - 15,825

The balance costs 1.64 mW, nearly all in the tree's new buffers. Hold at FF
is +6.3 ps on a register-to-register path of the forward path, under the
flow's 10 ps margin, which the second round's repair had met on its own
estimates.
