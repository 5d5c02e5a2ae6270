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
