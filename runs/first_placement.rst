First placement
===============

Run: ``make resize`` at commit 9ed1cf1, 4 threads. Synthesis 6 min 41 s,
floorplan 4 min 47 s, global placement 17 min 8 s on a loaded machine.

Floorplan
---------

The floorplan hook sized the core from the synthesized cell area (12,356 um2)
and the nine macros (11,938 um2) at 54% utilization and an aspect of 1.6, which
gave a core of 266.98 x 168.48 um in a die of 271.30 x 172.80 um. The
architecture's estimate was 240 x 150 um, from 51,000 cells. The eight statistics SRAMs stand
flush with the south and east edges in four pairs, each ``b1_m_k`` mirrored
next to ``b0_m_k`` across a 12 um pin channel, so the row starts 85 um from the
west edge instead of 56 um. ``u_solve_mem`` is flush with the north edge at two
thirds of the width.

Timing after global placement
-----------------------------

Slow corner, placement parasitics, ideal clocks::

    global place report_wns
    wns max -277.16
    tns max -23987.75

.. list-table:: Worst setup slack by unit after resizing
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Path
   * - ``u_stats``
     - -277
     - ``g_slice[3].add_row`` to ``row_word``: row select, statistics select and a 129-bit add in one cycle
   * - ``u_solver``
     - -35
     - ``u_seq.state`` to the ``u_solve_mem`` enable
   * - ``g_lane``
     - -29
     - operand register to accumulator, the one-cycle add
   * - ``u_classify``
     - -41 (second run)
     - ``u_in_buf.beat_index[0]`` to the Laplacian stage, a select with 270 loads
   * - ``u_diff``, ``u_blocksum``, ``u_in_buf``, ``u_fwd``, ``u_regs``
     - +18 to +593
     -

Fixes that followed
-------------------

* The statistics unit now registers the SRAM word and the selected block sums
  before the add, and adds the 128-bit row in two registered 64-bit halves. A
  block update takes 22 cycles instead of 20. Alone, its worst slack went from
  +76 ps to +269 ps.
* The classifier takes its column-shift select from a flop of its own, and its
  direction products are cut into 2-bit slices.

Hold was -8.7 ps at the fast corner and is left to the repair after the clock
tree. Routing overflow and DRC were not run.
