Clean rebuild on a new machine
==============================

The machine that held the ninth routing run's build folder was replaced, so
the folder was empty. ``make signoff`` was started from a clean clone of
commit e4fe587 with ``build`` linked to an empty folder, to rebuild the
ninth run's database from the RTL and sign it off in one command:

.. code-block:: text

    make signoff SIGNOFF_ARGS='--release -j 4'

The flow's stage keys (``scripts/flow_stages.py``) found no kept key and
removed nothing, so every stage ran. The stage inputs of e4fe587 are those
of the ninth run: the RTL and the stages up to detailed routing are the
sixth run's (commit 84b6a8b), the ECO stage's first round the seventh
run's B attempt, and its second round the ninth run's. The thread counts are
pinned as in those runs (8 up to global routing, 14 from detailed routing
on). The point of the run is the done criterion of the closure work: one
``make signoff`` from a clean checkout.

Stages
------

Each stage's database is compared with the record of the run that first
built it. Times are the platform flow's ``Elapsed time`` lines.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, this run
     - Time, first run
     - Result, this run
     - Result, first run
   * - synthesis
     - 3 min 8 s
     - 2 min 39 s (sixth)
     - 95,164 cells
     - 95,164 cells
   * - floorplan, scan flops, macros, taps, grid
     - 2 min 48 s
     - 
     -
     -
   * - global placement, chains stitched
     - 19 min 36 s
     - 12 min 50 s (sixth)
     -
     -
   * - resizing, detailed placement
     - 6 min 38 s
     - 5 min 31 s (sixth)
     -
     -
   * - clock tree and repair
     - 19 min 39 s
     - 13 min 53 s (sixth)
     - 124 of 186 gates cut into 430 copies; 3,627 hold buffers; setup
       +19.57 ps, hold +4.46 ps after repair
     - 124 of 186 gates into 430 copies; 3,627 hold buffers; setup +19.6
       ps, hold +4.5 ps
   * - global routing and repair
     - 29 min 1 s
     - 19 min 2 s (sixth)
     - no overflow, 24.65% of the resources (M2 52.12%); 139 buffers in 73
       slew nets; 290 hold buffers; setup +19.38 ps, hold +9.94 ps
     - no overflow, 24.65% (M2 52.1%); 73 slew nets buffered; 290 hold
       buffers; setup +19.4 ps, hold +9.9 ps

Status
------

Synthesis, placement, the clock tree and global routing repeat the sixth
run's figures, at the same thread counts, on a machine whose stages took
1.2 to 1.5 times as long. The build folder keeps each stage's key
(``stage_keys.json``) after global routing and after detailed routing, so
that a later ``make signoff`` from a clean checkout keeps those stages.
