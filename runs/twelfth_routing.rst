Twelfth routing
===============

The twelfth run is the first layout of the RTL of commit 3547bdf, in which
the activity index is ``(sumV + sumH) >> 8``, ``CORE_RESET`` is loaded from a
pending core reset during a configuration reset, and only the picture that
took the active clip trial judges it. The flow, the ECO stage and the checks
are those of commit 2034a41 (eleventh routing run, second run). The machine
was new, so the build folder was empty and every stage ran.

Run
---

``make signoff SIGNOFF_ARGS='--record -j 4'`` from a clean clone of commit
3547bdf, with ``build`` linked to an empty folder, started at 19:48 UTC.
Thread counts are pinned (8 up to global routing, 14 from detailed routing
on). Times are the platform flow's ``Elapsed time`` lines.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 6 min 28 s
     - 95,093 cells (95,164 in the ninth run's RTL)
   * - floorplan, scan flops, macros, taps, grid
     - 3 min 36 s
     -
   * - global placement, chains stitched
     - 28 min 30 s
     - 17,869 scan flops (two more than the ninth run: the trial's entry
       register) in 16 chains of 1,116 to 1,118 with the lockup latch
   * - resizing, detailed placement
     - 9 min 57 s
     - setup -57.1 ps at SS on placement parasitics
   * - clock tree and repair
     - 19 min 22 s
     - 3,827 hold buffers; setup +18.93 ps, hold +7.65 ps after repair
   * - global routing and repair
     - 38 min 25 s
     - no overflow (25.38% of the resources, M2 52.8%), 245 buffers in 129
       slew nets, 461 hold buffers; setup +19.37 ps at SS after repair
   * - detailed routing
     - 3 h 19 min, 43.2 GB peak
     - 30,717 violations after the first iteration, 3,256, 1,808, 66, 14,
       13, 12, 12, then 0 after the ninth
   * - fill
     - 24 s
     -

The routed block (the flow's route, before the ECO stage):

.. image:: twelfth_routing_routed.png
   :width: 70%

Detailed routing took more than twice its time in the earlier runs on the
same stage inputs (1 h 25 min in the sixth run, 1 h 38 min in the tenth).
The first two iterations alone took 47 and 79 minutes, against 26 and 23 in
the tenth run, with the router's 14 threads busy (1,257% of one core over
the stage) and 42 GB of the machine's 47 in use. We did not find whether
the machine or the memory pressure made the difference.

The stage keys of synthesis to detailed routing are stamped in the build
folder, so a later ``make signoff`` from a clean checkout of the same RTL
and flow keeps them while that folder survives.

ECO stage, first round
----------------------

On its extraction of the flow's route the first round read, worst over both
corners, setup -0.6 ps and hold -1.2 ps, 93 pins over the slew limit and a
register skew of 133.2 ps at SS and 79.8 ps at FF (17,634 registers). The
tenth run's route of the earlier RTL read +16.5 ps, -1.8 ps, 59 pins and
145.9 ps and 81.7 ps. The round then sized the long nets' buffers and began
its repair.

Not done
--------

The run was stopped in the first round's repair at the end of the session. No ECO round, final
report, GDS, sign-off run, own check, Vt ECO or hand-off view of this RTL
exists yet.
