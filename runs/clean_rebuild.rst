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
   * - detailed routing
     - 2 h 3 min, 42.8 GB peak
     - 1 h 25 min, 43.2 GB peak (sixth)
     - 29,826 violations after the first iteration, then 3,425, 1,754, 37,
       3, 2, 2 and 0 after the eighth
     - the same counts

Every stage up to detailed routing repeats the first run's figures, at the
same thread counts, on a machine whose stages took 1.2 to 1.5 times as long.
The stage keys of synthesis to global routing and of detailed routing are in
the build folder (``stage_keys.json``).

Why the run was stopped after detailed routing
----------------------------------------------

At this machine's speed the two rounds of the ECO stage, each a full
detailed route of the block, would take about five hours more,
and the checks about one more; the session that started the run could not
hold that. ``make signoff`` was stopped once it had stamped the detailed
route (at 18:53 UTC, seconds into the ECO stage's first repair session,
before it had written any file). A later ``make signoff`` from a clean checkout on
this build folder keeps synthesis to detailed routing and starts at the ECO
stage.

Measured on this machine, a cold ``make signoff`` would take:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - synthesis to global routing
     - 1 h 21 min (measured)
   * - detailed routing
     - 2 h 3 min (measured)
   * - ECO stage, two rounds, each a repair session and a full detailed route
     - about 5 h (the first round 1 h 25 min in the sixth run, the second
       2 h 6 min in the ninth, times this machine's 1.45 on detailed routing)
   * - fill, final report, GDS
     - about 13 min
   * - checks, three groups side by side
     - about 1 h (the ECO's sign-off and the views are the longest group)

About nine and a half hours in all, more than one working session can hold.

Trial: the ECO stage's route with the untouched wires kept
------------------------------------------------------------

The full routes of the ECO stage are what make the rebuild this long, so
the kept-wire route that failed in the eighth run (``runs/eighth_routing.rst``)
was tried again on this run's detailed route while the machine was free, in
a scratch copy outside the repository (``flow/eco.tcl`` with its last loop,
which takes the wires off every net, left out; ``flow/eco_route.tcl`` as it
stands).

The first round's repair session on this route gave the figures that the
seventh run's first round recorded (before: setup +16.5 ps, hold -1.8 ps;
125 slew violations, 31 cells resized and 123 buffers in 108 nets, 507 hold
buffers; after: setup +20.3 ps, hold +10.0 ps; 661 cells new or resized,
1,331 nets with new global routes). Its detailed route, with the other
nets' wires kept, went as in the eighth run::

    Completing 20% with 0 violations.
    Completing 30% with 1248016 violations.
    Completing 60% with 1976603 violations.
    Completing 80% with 2717556 violations.
    Completing 100% with 3153225 violations.

at up to 46.5 GB, and then reported ``checkConnectivity break`` on 11,750
nets and crashed (segmentation fault) while writing its report. Nets with
kept wires are among the broken ones, so the first iteration took up wires
of nets that it did not route again. For comparison, the same router on the
unchanged, clean detailed route (no ECO) counted 0 violations at 20% and
1,406 at 30% of its first iteration, where it was stopped.

A second trial took the wires off the nets of every cell beside a new or
moved cell as well (within 1 um in its own row and the rows above and
below: 8,017 nets more than the 1,331 touched ones), in case their pin
access stood where a new cell now sits. It counted 0 violations at 20% and
1,001,201 at 30% of the first iteration, and was stopped. So the cells'
neighbours are not the cause. The difference from the clean reload is the
ECO session itself (extraction, repair, legalisation of the 661 cells and
``global_route -start_incremental`` / ``-end_incremental``); which part of it
the router reacts to was not found in this session. The ECO stage keeps its
full routes.

The cause was found in the tenth routing run (``runs/tenth_routing.rst``):
the repair session ran the extractor, which orders the wires of every net
in the database that the session then wrote. Since commit c38b96f the
extraction runs in a session of its own.
