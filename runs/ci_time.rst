CI time
=======

Run: clean-clone CI runs (``bash .ci/run`` with an empty HOME on 15 cores)
on commits d62bde0, 9e506ba and 64668f4, each with other flow jobs on the
machine (load averages of 3 to 9), against the run of 51 minutes on commit
8a61694.

Cause
-----

The flow, not the function checks, was the long side of CI. Its global
placement was timing-driven, as in the real flow, so the placer ran the
resizer's repair twice inside its iterations, mostly on one thread. In the
placement of the fourth routing run the stage took 28.5 minutes at 141% CPU::

    Took 1653 seconds: global_placement -density 0.5 -pad_left 0 -pad_right 0 -routability_driven -timing_driven -force_center_initial_place -min_phi_coef 0.95 -max_phi_coef 1.05
    Elapsed time: 28:27.07[h:]min:sec. CPU time: user 2255.87 sys 163.04 (141%). Peak memory: 2202380KB.

None of the checks that CI runs on the placed database reads its timing. The
constraint check holds each mode's SDC to the netlist, the floorplan check
reads the outline, macros, keep-outs, pins, chains and layers, and the early
sign-off run judges the SDC, taps and chains with ideal clocks. The logs of
the first changed run showed two more costs. The floorplan and the global
placement each spent about 90 s on their metrics reports, and every make of
a stage spent about 7 s on the source list of ``flow/config.mk``, whose
Python call runs each of the 27 times the platform's makefiles name the list
(7.2 s for one make against 0.6 s with the list given). The four checks ran
one after another.

Fix
---

- ``make ci-flow`` places in ``build/flow_ci``, so the stages of the real
  flow never start from its database.
- It passes ``GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
  SKIP_REPORT_METRICS=1`` and the source list, read once, on its own command
  line. ``flow/config.mk`` and the stage targets are unchanged.
- Each constraint mode has a target of its own, and the four checks run
  with ``make -k -j 4``.

Checks
------

- The metrics change no database. The global placement wrote
  3_3_place_gp.odb with the sha1 prefix 3864c669c488b5af89a3 with and
  without them, and the floorplan wrote 87f88d9b520a9c579715 both in the
  fourth routing run (metrics off) and in the run on d62bde0 (metrics on).
  With the source list on the command line, synthesis wrote the same
  netlist as on 9e506ba, and every stage from the floorplan on wrote the same
  database in all three runs.
- Without the timing-driven mode the placer keeps the buffers of synthesis,
  of which the timing-driven mode first removes 6,565, and adds no repair
  buffers. On the CI database the constraint check found no problem in
  either mode (21,276 endpoints behind held-open clock gates in ``shift``),
  the floorplan check no failure, and the early run gave the figures of the
  whole sign-off run of the fourth routing run::

      figures: timed_endpoints=73295 exceptions=12 excepted_endpoints=2902 max_delays_ns=1
      SIGNOFF PARTIAL alf_est (not signed off): 4 passed; not applicable: lock; ...

  It judged the taps by the 96,291 of 96,581 cells that lie on a row,
  because global placement is not legalized.
- A mode SDC with a false path to a missing pin failed its own check target
  (``STA-0363 pin 'u_no_such_unit/q_reg/D' not found``) while the floorplan
  check and the other mode ran on, and make ended with exit code 2.

Results
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - CI (min)
   * - 8a61694
     - timing-driven placement in ``build/flow``, checks in series
     - 51
   * - d62bde0
     - own folder, placement neither timing- nor routability-driven, checks side by side
     - 22.3
   * - 9e506ba
     - no metrics reports
     - 21.5
   * - 64668f4
     - source list read once
     - 18.5

Stage times, from the logs of the placement of the fourth routing run (real
flow, 6 threads, metrics off) and of the CI run on 64668f4 (8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Fourth routing run
     - CI, 64668f4
   * - 1_2_yosys
     - 7:24
     - 6:58
   * - 1_synth
     - 0:53
     - 0:38
   * - 2_1 to 2_4, floorplan
     - 2:26
     - 1:53
   * - 3_1_place_gp_skip_io
     - 2:12
     - 1:36
   * - 3_2_place_iop
     - 0:28
     - 0:29
   * - 3_3_place_gp
     - 28:27
     - 2:39

In the run on 64668f4 synthesis ended 7.8 minutes after the start, the
floorplan 2.0 minutes later and placement with the stitched chains 4.8
minutes after that. The four checks then took 3.9 minutes, most of them in
the early run (233 s, against 66 and 85 s for the two constraint modes and
17 s for the floorplan check). The function checks ended 5.5 minutes after
the start, so the flow decides the CI time. Synthesis took 6:18 to 6:58 in
the three runs, with the function checks and other jobs beside it.

Not checked
-----------

CI never judged the timing of its placement, before or after the change.
Placement timing is judged by ``make place-timing`` and the stages of the
real flow, which are unchanged.
