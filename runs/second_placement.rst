Second placement, with scan flops
=================================

Run: ``make place-timing`` after ``make ci-flow`` in ``build/flow``, on the
RTL and flow of commit ea15b94, 4 threads. Synthesis 8 min 16 s, floorplan
3 min 43 s, global placement 28 min 6 s, resizing 4 min 43 s, the CI checks
5 min 50 s, the setup repair pass 6 min 29 s. The picture ``runs/placed.png``
is from this run.

The RTL carried the fixes of the first placement: the two-stage row adder of
the statistics unit, and the classifier's own select flop and sliced
direction products. Every flop is an ``SDFHx1`` scan flop with ``SE`` on
``scan_en``, swapped in before the core is sized, since SDFH is 25% wider
than DFFHQN and a later swap would have put utilization at 56.6%.

Result
------

::

    cells 94844, cell area 14302 um2, macros 11938 um2, utilization 54.2%
    LVT 26.5%, RVT 67.8%, SLVT 5.8%
    flops 17619, scan flops 17619

The core is 276.91 x 174.96 um (aspect 1.58), 54.0% at the floorplan.

.. list-table:: Worst setup slack by unit, slow corner, ideal clocks
   :header-rows: 1

   * - Unit
     - First placement, resized (ps)
     - This run, global placement (ps)
     - This run, after setup repair (ps)
   * - ``u_stats``
     - -277
     - -176
     - -52.5 (4 endpoints)
   * - ``u_solver``
     - -35
     - -66
     - +0.8
   * - ``g_lane``
     - -29
     - -20
     - +0.4
   * - ``u_classify``
     - -41
     - -30
     - +4.7
   * - ``u_diff``
     - +18
     - -10
     - +6.2
   * - SRAM pins
     - +122
     - +109
     - +109
   * - all
     - -277 (TNS -24.0 ns)
     - -176 (TNS -6.77 ns, 320 endpoints)
     - -52.5 (TNS -0.15 ns, 4 endpoints)

The setup repair pass (``flow/place_repair.tcl``) runs ``repair_timing`` with
ideal clocks after the resizer, only to judge the placement. Its database is
not used further, and the clock tree stage repairs setup again on its own.

The four endpoints left are one path of slice 1 of the statistics unit,
``g_slice[1].read_word[0]`` to ``low_word[62]``, the low half of the row add,
about 30 logic levels. Placed timing is 52.5 ps short, which is 5.25% of the
period and 2.5 ps past the -50 ps aimed at for the trial netlist.

A false failure on the SRAM enables
-----------------------------------

Earlier runs of this flow showed -6.4 ns on the chip enables of three bank-1
SRAMs, with a 57 ns slew at the enable gate. The cause was ``scan_en``: the
flow's own session held it at 0 by case analysis, so port buffering and
repair skipped the net, and its 209 ns slew on 17,600 scan-enable pins reached
the SRAM enables through the wrappers' gate. The flow session now leaves
``scan_en`` free, and the committed SDC files still hold it for the checks and
for sign-off. The enable also gets one buffer for each group of 50 scan flops.

A side run with ABC's delay target at 750 ps instead of the 1,000 ps period
(``build/flow_abc750``) added 3,300 cells and made no unit faster, so it is
not adopted.

Not run
-------

Hold repair (-8.5 ps at the fast corner before the tree), routing overflow and
DRC. Shift-mode timing of the scan-enable tree and the tie nets of the shift
inputs was not checked.
