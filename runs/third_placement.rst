Third placement, carry-select row add and stitched chains
=========================================================

Run: ``make place`` then ``make place-timing`` in ``build/flow``, on the RTL
and flow of commit 42d8272 with the stitch script of commit 2e57ddc, 8
threads for the flow and 4 for the repair pass. Synthesis took about 8
minutes, global placement 28 (1,466 s in the placer), resizing 4, the setup
repair pass 6.

Cause and fix
-------------

The second placement missed the -50 ps aim by 2.5 ps on one path of the
statistics unit, from ``read_word[0]`` to ``low_word[62]`` through the
70-bit low half of the row add. The row add of each slice is now a
carry-select adder. Each 16-bit chunk of a half is summed with a carry in of
0 and of 1, and the carries then pass the four link bits and select the sums.
The bench passes unchanged.

The synthesized netlist grew from 91,305 to 96,872 cells (two adders for each
of the 32 chunks).

Global placement now ends with the chains stitched by location
(``flow/scan_stitch.tcl``). The first attempt stopped at the end of global
placement, because the flow sources the hook inside a procedure and the
script's coordinate tables were local to it::

    Error: global_place.tcl, 78 can't read "value(_703cb57e10560000_p_odb__dbInst)": no such variable

The tables are global now, and the script was run inside a procedure on an
older placed database before the flow was started again.

Result
------

::

    cells 95103, cell area 14405 um2, macros 11938 um2, utilization 53.8%
    LVT 24.5%, RVT 68.5%, SLVT 7.0%
    flops 17619, scan flops 17619
    chains 0-14: 1101 or 1102 flops; chain 15: 236 cfg_clk flops, lockup latch, 865 core_clk flops

The core is 279.9 x 175.0 um, 54.0% at the floorplan.

.. list-table:: Worst setup slack by unit, slow corner, ideal clocks
   :header-rows: 1

   * - Unit
     - Second placement, after repair (ps)
     - This run, global placement (ps)
     - This run, after setup repair (ps)
   * - ``u_stats``
     - -52.5
     - -62.4
     - +1.1
   * - ``u_solver``
     - +0.8
     - -244.2
     - +0.1
   * - ``g_lane``
     - +0.4
     - +19.4
     - +19.4
   * - ``u_classify``
     - +4.7
     - +34.4
     - +34.4
   * - all
     - -52.5 (4 endpoints)
     - -244.2 (TNS -9.88 ns, 134 endpoints)
     - +0.1 (0 endpoints)

The worst path at global placement starts at a solver bank row register with
a high fanout, which the resizer's buffering fixes. After resizing, 72
endpoints missed by up to 62.4 ps, and the setup repair pass met them all with
18 resized cells and one removed buffer. Placed timing is now within the
-50 ps aimed at for the trial netlist.

The statistics path after global placement starts with a 302 ps slew at the
``QN`` pin of ``read_word[0]`` (an ``SDFHx1`` driving 24 fF), which sizing
removes::

    0.0    0.0 ^ u_stats.g_slice[2].read_word[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  301.6  178.6 ^ u_stats.g_slice[2].read_word[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  ...
                -62.4   slack (VIOLATED)

Checks
------

``make check-floorplan`` passed all 174 items, including the 16 traced
chains. A copy of an older stitched database with one ``SI`` pin cut failed
three of them (chain 4 broken after 731 elements, 17,249 of 17,619 flops on
the chains, lengths 731 to 1,102). ``make check-constraints`` passed in both
modes, and ``signoff run --early`` on this database gave SIGNOFF PARTIAL
with lock, placement, constrained, exceptions and sdc passed.
