First synthesis and the lane count
==================================

Run: ``make synth`` at commit 9ed1cf1, with the flow settings of that commit
(ASAP7 LVT, RVT and SLVT at the SS corner, no adder map, ``-noabc`` inside
``synth`` and one ABC run for delay at the end, flat). Synthesis took 8 min
35 s on one thread.

Result
------

The whole design synthesized to 91,305 cells and 12,356 um2 of standard
cells, with the nine macros adding 11,938 um2. The architecture estimated 51,000
cells. Flops make 15,905 of the cells, and 10,046 are inverters, most of them
on the outputs of the ``DFFHQN`` flops, which have an inverted output only.

.. list-table:: Cells by unit, each unit synthesized alone with the flow's settings
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized
   * - Input buffer
     - 3,000
     - 2,105
   * - Forward path
     - 1,300
     - 954
   * - Classifier
     - 5,000
     - 7,203
   * - Difference generator
     - 6,000
     - 9,016
   * - MAC lanes (18)
     - 18,000
     - 31,194
   * - Block sums
     - 3,000
     - 6,414
   * - Statistics update
     - 3,000
     - 15,117
   * - Solver
     - 7,000
     - 25,200
   * - Register port
     - 1,500
     - 656

The unit counts add to more than the flat total, because flat synthesis
shares logic across units and removes inverter pairs at unit edges.

The largest departures:

* The solver holds a pipelined 32x32 multiplier with a carry-save
  accumulator, a 128-bit bank row datapath for the prefix pass, and the
  picture controller. It meets its 150,000-cycle budget at 118,538 cycles.
* The statistics unit has four 128-bit row datapaths and both bank ports.
* Each lane has one flop per accumulator bit and an inverter behind most of
  them.

Lane count
----------

LANES can be 18 or 23. At 23 lanes a block takes 64 cycles instead of 80 and
five more lanes add about 8,700 cells, so 23 lanes would take the design
further from 51,000 cells. LANES stays 18. The design is 79% over the planned
51,000 cells. No function was cut and nothing was added to reach a size.
