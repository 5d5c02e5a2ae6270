Seventh routing
===============

The seventh run repeats only the ECO stage and what follows it, on the
detailed route of the sixth run (``5_2_route_drt.odb``, commit 84b6a8b's
RTL and flow up to detailed routing), because the sixth run's one open
sign-off item, slew over 320 ps on 34 pins at SS, came from the ECO stage's
new detailed route: on the sign-off's SS extraction the worst load of the
106-load select net ``net14584`` read 280 ps on the route that the ECO's
repair had read and 345 ps on the new route (driver output 129 and 121 ps,
``report_slews`` on both databases). The wire of that net, not its driver,
made the slew, and the ECO repaired to the limit itself.

Attempt A: slew margin and fanout limit (commit 2ff1b8a)
--------------------------------------------------------

The ECO stage's ``repair_design`` aimed 20% under the slew and capacitance
limits with ``set_max_fanout 64`` in its session, and ran again after hold
repair. ``make flow-eco flow-final FLOW_CORES=14``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - repair, flow's extraction
     - before: setup +16.5 ps, hold -1.8 ps; 121 slew, 35 fanout and 1
       capacitance violations, 155 buffers in 139 nets and 31 cells
       resized; 507 hold buffers; after the second electrical repair 5
       more buffers; setup +20.3 ps and hold +10.0 ps on the session's
       figures; 698 cells new or resized, 1,399 nets given new global routes
   * - detailed route of the whole block
     - 1 h 18 min, 41.4 GB peak; 30,395 violations after the first
       iteration, 0 at the end
   * - final report (SS and FF, flow's extraction)
     - setup -41.0 ps, hold -2.43 ps, 988 pins over the slew limit

The repair reads the extraction of the route it starts from, and a net that
it creates has no parasitics in that session (``EST-0027``, wire load
models). The fanout repair hung up to 64 loads on single ``BUFx3`` cells,
which looked fine without wires. Routed, ``fanout19872`` (BUFx3, 64 loads)
had 218 ps at its output and 296 ps at its loads, and put 150 ps into the
worst setup path (``u_solver.u_merge.seq_live[10]``, -41.0 ps); the slew
list is the loads of the ``fanout*`` buffers. The worst hold path,
-2.43 ps, ends at an input of SRAM ``u_stats_b0_m3.u_ram``. The sign-off
run on this database was started and stopped: the flow's report already
decided it. Attempt A is not kept.

Attempt B: slew margin alone (commit e899ee8)
---------------------------------------------

The fanout limit was taken out; the 20% margin and the second electrical
repair after hold repair stayed. The ECO stage started again from the same
``5_2_route_drt.odb`` (``make flow-eco flow-final FLOW_CORES=14``).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - repair, flow's extraction
     - 9 min
     - before: setup +16.5 ps, hold -1.8 ps; 125 slew and 1 capacitance
       violations, 123 buffers in 108 nets and 31 cells resized; no setup
       endpoint under the margin; 507 hold buffers; the second electrical
       repair found 22 slew violations and changed nothing; setup +20.3 ps
       and hold +10.0 ps on the session's figures; 661 cells new or
       resized, 1,331 nets given new global routes
   * - detailed route of the whole block
     - 1 h 21 min, 41.3 GB peak
     - 30,137 violations after the first iteration, then 3,515, 1,896, 48,
       8, 6 and 0
   * - fill, final report, GDS
     - 10 min
     - setup +18.24 ps, TNS 0; hold -1.70 ps at an input of SRAM
       ``u_stats_b0_m3.u_ram`` in the report's session with both corners
       loaded; 20 pins over the slew limit, worst 418 ps

The slew misses moved. The 106-load net of the sixth run is split and off
the list. The 20 pins left are the loads of ``wire*`` buffers that the
repair itself inserted on long nets: ``wire19897`` is a ``BUFx2`` with two
loads, 309 ps at its output and 418 ps at ``_107710_/B`` on the routed
extraction. In the repair's session that new net had no parasitics, so a
``BUFx2`` looked enough. Fixing this needs the repair to see the wire of a
net it creates, or a second round on the routed database; neither fitted in
this session.

Own checks on the final database (``make xcheck-netlist scan-shift
clocks-final utilization-final vt-final``)::

    xcheck: PASS after 100 s
    shifted 1181 cycles, compared 1029 scan_out bits ... SCAN SHIFT PASS
    FAIL  core_clk skew 145.3 ps over registers at the slow corner, above 52 ps
    FAIL  core_clk skew 81.8 ps over registers at the fast corner, above 52 ps
    ok    utilization 56.18%, at most 65%
    ok    SLVT is 7.37% of cells, at most 25%

The clock tree is the sixth run's, so its skew is unchanged (145.9 and
82.1 ps there).

The placement coloured by unit (left) and the routed block (right); the
placement is the sixth run's, with the ECO's cells:

.. image:: seventh_routing_units.png
   :width: 49%

.. image:: seventh_routing_routed.png
   :width: 49%

Sign-off
--------

Both runs on commit 2b0aaa7 (``-j 7`` each, side by side, 44 and 50 min):
the block's release run (``signoff run signoff/alf_est.toml --release``,
``build/signoff_release``) and the Vt ECO's record run (``signoff run
signoff/alf_est_eco.toml --record``, ``build/signoff_eco_record``). The
ECO's release run, which needs that record first (a release run may not
record), was not run in this session::

    SIGNOFF FAIL alf_est (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL alf_est_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The block's release run fails only on the open ``electrical`` item (a
release fails any open item); its ``record`` check passed all 19 figures
against the sixth run's record. The ECO's run failed ``electrical`` rather
than leaving it open, because the pending list had no row for the name
``alf_est_eco``; the row is added now.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth run
     - Seventh run
     - Seventh run, Vt ECO
   * - Setup at SS (ps)
     - +18.0
     - +18.2
     - +5.2
   * - Hold at FF (ps)
     - +8.3
     - +1.2 (``u_solver.u_bank.row_q[17]`` into SRAM ``u_stats_b0_m3`` ``wd_in[17]``)
     - +5.5 (same path)
   * - Slew over 320 ps, SS / TT / FF (pins)
     - 34 / 32 / 38, worst 345 ps
     - 20 / 11 / 1, worst 418 ps
     - 20 / 11 / 1, worst 418 ps
   * - ``core_clk`` port registers from their mean, SS (ps, limit 50)
     - 48.8
     - 48.3
     - 48.2
   * - Clock-pin slew at TT (ps, limit 60)
     - 43.2
     - 48.3
     - 48.3
   * - Static IR drop, VDD and VSS
     - 0.96%, 0.82%
     - 0.96%, 0.81%
     - 0.96%, 0.81%
   * - Power in the workload at TT (mW), leakage
     - 66.9, 1.34
     - 66.88, 1.345
     - 66.71, 1.289
   * - Standard cells routed (logic)
     - 103,681
     - 103,784
     - 103,784

The early SRAM clock now leaves the worst hold path of the block at an SRAM
input with only 1.2 ps at FF on the closed database (the sixth run had more
than 9.4 ps there): the ECO stage's new route moved it. It passes, but
without the 10 ps margin that the flow repairs to; the Vt ECO's swaps
brought it to 5.5 ps.

Open
----

- **Slew**, 20 pins at SS (``signoff/pending``). The next step is to give
  the ECO's repair the wire of the nets it creates (estimate them from
  their global routes before sizing) or to run a second, resize-only round
  on the routed database.
- **Skew** over all ``core_clk`` registers, 145.3 ps at SS against the own
  check's 52 ps, unchanged tree.
- **Hold margin at SRAM inputs**, +1.2 ps at FF on the closed database.
- The ECO stage is still a full detailed route (1 h 21 min).
