Second placement, with scan flops
=================================

Run: ``make resize FLOW_BUILD=build/flow_abc750 ABC_CLOCK_PERIOD_IN_PS=750``
and ``make report-units`` on its resized database, on the RTL and flow of
commit ea15b94, 4 threads. This run also tried a tighter delay target for
ABC (750 ps instead of the 1,000 ps period). The picture ``runs/placed.png``
is from this run.

The RTL carried the fixes of the first placement: the two-stage row adder of
the statistics unit, the classifier's own select flop and sliced direction
products, and every flop is an ``SDFHx1`` scan flop with ``SE`` on
``scan_en``, swapped in after the floorplan.

Result
------

::

    cells 94605, cell area 14266 um2, macros 11938 um2, utilization 54.1%
    LVT 26.4%, RVT 68.0%, SLVT 5.6%
    flops 17619, scan flops 17619

.. list-table:: Worst setup slack by unit after resizing, slow corner, ideal clocks
   :header-rows: 1

   * - Unit
     - First placement (ps)
     - This run (ps)
     - Failing endpoints
   * - ``u_stats``
     - -277
     - -119
     - 54
   * - ``u_solver``
     - -35
     - -83
     - 158
   * - ``g_lane``
     - -29
     - -42
     - 151
   * - ``u_classify``
     - -41
     - -46
     - 9
   * - SRAM pins
     - +122
     - -6,370
     - 3
   * - others
     - +18 or better
     - +18 or better
     - 0

A second run by the same flow with the default ABC target, made while the
statistics unit was reworked, gave ``u_stats`` -54 ps, ``u_solver`` -98 ps,
``g_lane`` -9 ps, ``u_classify`` -19 ps and ``u_diff`` -6 ps. The tighter
ABC target added 3,300 cells and made no unit faster, so it is not adopted.

Open after this run
-------------------

* The chip enables of three mirrored bank-1 SRAMs (``u_stats_b1_m0``,
  ``m2`` and ``m3``) show an output slew of 61 ns at the ``AOI21x1`` gate of
  the wrapper in the placement estimate, although the net holds only 10 to
  15 fF. A setup repair with ideal clocks (``make place-timing``) stalled at
  -4,743 ps on these three pins after 230 passes and was stopped. A look at
  ``u_stats_b1_m3`` shows the gate placed 65 um west of its SRAM, at the
  channel of pair 1, driving 11.4 fF of estimated wire into a ``BUFx5``::

      1   12.0 57028.4   63.4  290.0 v _159537_/Y (AOI21x1_ASAP7_75t_R)
      1    9.9  2251.8 6977.9 7282.1 v place10873/Y (BUFx5_ASAP7_75t_L)

  The gate's own delay is 63 ps and its Liberty table gives about 110 ps of
  fall slew at 12 fF, so the 57 ns slew looks like a failure of the timer's
  driver model on this net rather than a real edge. This is a suspicion and
  is not verified. The gate also belongs next to its SRAM, which the
  statistics unit's slice structure should give it.
* ``u_solver`` misses by up to 98 ps on ``u_bank.rd_q``, the register that
  takes bank SRAM read data. The banks stand along the south edge and the
  solver near ``u_solve_mem`` on the north edge, so the read data crosses
  the core before its first register. A register next to the SRAM pins is
  the fix at the cause.
* The lanes and the classifier miss by up to 46 ps, within reach of setup
  repair after the clock tree.

Placed timing is therefore not within 5% of the period, and the target of the
trial netlist stays open. Routing overflow and DRC were not run.
