Fifth routing
=============

The fifth run keeps the fourth run's placement and rebuilds everything from
the clock tree on, with the clock-tree changes of commit f4cb478. Before it,
the fourth run's routed database was read for the causes of its clock, slew
and setup misses, and four fixes were tried and not adopted. This record
gives the causes, the trials and the run.

Causes on the fourth run's routed database
------------------------------------------

Read from the sign-off run's TT and SS reports and from the routed database
(own queries, not committed).

- **Clock-pin slew.** Of the 70 clock pins over 60 ps at TT, 61 are in the
  statistics unit. The write-word registers of slice 1 (``write_word[188]``
  to ``[255]``, 120 to 124 ps) sit in SRAM pair 1's channel at x = 164 to
  171 um, but their leaf buffers stand at x = 118 to 129 um, because the
  gated group also holds registers west of the SRAM row and the tree builder
  put its leaves between the two halves. The worst pin (``read_word[76]`` of
  slice 2, 228 ps) hangs on a branch net whose BUFx8 stands 66 um away. The
  other 8 pins are SRAM clock pins (62 to 108 ps), hung straight on upper
  tree nets.
- **Port registers.** The 305 registers on port paths include the first and
  last flop of each scan chain. The chain heads, ordered latest clock first,
  were the worst (up to 142 ps after the mean at SS, lane accumulators). The
  sample input and output registers were within 8 ps of the mean, and the
  control outputs (``out_last``, ``out_pic_*``, ``out_valid``, ``in_ready``)
  48 to 55 ps after it.
- **Slew.** The six worst pins (570 ps at SS) all sit on the ``test_mode``
  port net, which the flow held by case analysis, so neither port buffering
  nor repair touched it. It runs 175 um to six reset bypass gates. The rest
  are clock gate enables driven by weak gates, and a few inverters.
- **Setup.** The placement coloured by unit shows statistics slices 0 and 1
  west of the SRAM row (x = 60 to 100 um) and in channel 0, slice 2 in
  channels 1 and 2, and slice 3 in channel 3. The row add of a slice runs
  from its addend register to its write word, and both ends were 70 to 120 um
  apart for slices 1 and 2.

.. image:: fourth_routing_placed_units.png

Registers carry their unit's colour (statistics slices 0 to 3 red, pink,
purple and brown, lanes orange, block sums dark brown, solver dark green)
and logic cells are grey (``make flow-unit-image``).

Changes in the run
------------------

- **Clock gates by location** (``flow/clock_gates.tcl``, before the tree).
  Each gate's group is cut along its longer side until every part fits in
  40 um of width plus height, and each part gets a copy of the gate at its
  centre with the same clock, enable and test enable. On this placement 132
  of the 186 gates were cut, into 423 copies. The sign-off's equivalence
  check covers the copies.
- **Tree settings.** Leaf clusters of at most 16 sinks and 24 um, and
  ``-balance_levels`` so that gated branches get as many levels as the free
  ones.
- **SRAM clock pins.** Each SRAM gets a BUFx12 of its own next to its clock
  pin, fed one level above the nearest leaf buffer, so that it keeps its
  early clock without hanging on a long tree net.
- **Chain ends.** Each chain now starts and ends on the flops whose clock
  arrival is nearest to the mean of the sample and register ports' registers
  (492 ps at SS on the trial tree below).
- **Transition targets** in both SDCs: 80 ps on clock paths (the 60 ps TT bar
  times 1.35, the median SS-to-TT ratio of clock-pin slew on the fourth run)
  and 320 ps on data paths.
- **Test ports free** from the tree on, so that repair buffers ``test_mode``.
- **Setup margin** of 20 ps for the repair after the tree and after global
  routing, since the fourth run lost 20 ps between global and detailed
  routing.

Trial: the tree on the fourth placement
---------------------------------------

The first three changes were tried on the fourth run's placement in a side
folder before the run. The own clock check on the tree database, on
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew SS (ps)
     - Skew FF (ps)
     - Setup after repair (ps)
     - Hold after repair (ps)
   * - fourth run
     - 152.3
     - not recorded
     - +0.06, -3.7 after hold repair
     - +6.5
   * - trial
     - 111.5
     - 91.0
     - -1.0
     - +7.9

The latest groups were still gated ones, the copies of the forward path's
stage 5 gate, whose parts hold up to 13 registers under three buffer levels
(+50 to +59 ps from the mean). The earliest were single registers on upper
tree nets (down to -52 ps).

Trials not adopted
------------------

- **Branch balancing after the tree.** A script hung each gate, and each
  leaf buffer of the free tree, on the free-tree net near it whose arrival
  brought its registers nearest to the mean. The first version also moved
  leaf buffers onto each other's outputs, which closed loops and left 650
  registers without a clock. Without those moves the skew rose from 111.5 to
  270 ps, and a version that moved gates and single registers only, at most
  two new loads a net, gave 150 ps. Each move adds wire and load to a net
  whose arrival the script had read before, and the gates' own delay grows
  with the slower input edge. The script was dropped.
- **Slice fences, two boxes each** (the pair's channel and a strip above the
  pair). The placer spreads a group over its region's bounding box, so the
  slices' cells landed on top of the SRAMs and the strip stayed empty.
  Repair buffers inside the fences belonged to no group and the legalizer
  failed on 389 of them (DPL-0034). With new cells joined to their fence
  before legalization it passed, but moved cells by up to 84.8 um. Stopped.
- **Slice fences, one box each** (the channel up to 15 to 19 um above the
  SRAMs, sized for a density of 0.5). Global placement diverged in one of
  the 12 um wide regions::

      [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
      [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

  The slices keep the fourth run's placement in this run.
- **The ECO stage's route in a session of its own**, on the fourth run's
  routed database (``make flow-eco FLOW_CORES=8``). The repair met setup
  (+10.4 ps, to the new 10 ps margin) and hold (+10.0 ps) on the flow's
  extraction with 677 cells new or resized (618 hold buffers, 23 slew
  buffers) and 1,393 nets to route again. It left the ``test_mode`` net
  alone, as that port was still held by case analysis in its session. The
  detailed router, with the other nets' wires kept, took 13.6 min for pin
  access and then::

      Completing 20% with 0 violations.
      Completing 30% with 1235610 violations.
      Completing 40% with 1235610 violations.
          elapsed time = 00:24:13, memory = 41652.26 (MB).

  It was stopped. The stage now routes the whole block from the global
  routes after a repair, which costs a full detailed route, and passes a
  route that already meets setup, hold and the electrical limits unchanged.

Fifth routing run
-----------------

Run: the fourth run's placement (``3_place.odb``, copied into a folder of
its own), then the flow of commit f4cb478 from the clock tree on: the tree
and its repair on 8 threads, global routing and its repair on 8 threads, and
detailed routing on 14 threads, each step started by its own ``make do-``
target. The placement is not rebuilt, so the flow's later change to hold
``test_mode`` free before placement repair is not in it (the port is free
from the tree on). Helper runs shared the machine with the detailed route.

The tree took 20 min 52 s, 19 min of them in the repair after it, and gave
the same skew as the trial (111.5 ps at SS, 91.0 ps at FF on placement
parasitics; the own check's limit is now 52 ps). After repair, setup read
+12.0 ps and hold +7.9 ps on placement parasitics, with 3,764 hold buffers
against 4,315 in the fourth run. The chain ends moved to the flops nearest
the ports' mean arrival (470.2 ps at SS), and all registers on port paths of
``core_clk`` came within 20 ps of their mean on placement parasitics::

    Scan reorder: chain ends near 470.2 ps (core_clk) and 212.8 ps (cfg_clk)
    in_data 128 -16.5 -8.9      out_data 128 14.2 19.7
    scan_in  16 (core_clk heads) -2.3 to 1.6      scan_out 16 -17.4 1.7

Global routing took 40 min 29 s with no overflow (24.8% of the resources,
M2 52.4%). Its repair buffered the slew misses (92 nets, 171 buffers, the
``test_mode`` net among them) and reached, on global-route parasitics at
SS, -5.7 ps at the worst endpoint against -16.5 ps in the fourth run, with
hold met by 8.4 ps at FF after 237 buffers. The worst hold endpoints are the
SRAM inputs, so the early SRAM clock still gives their 50 ps of hold with
8 ps to spare at this stage::

    u_stats.g_slice[2].carry_kept$_DFF_P_/D (SDFHx2_ASAP7_75t_SL) 1410.28 1415.94   -5.66 (VIOLATED)
    u_stats.g_slice[2].carry_middle$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1409.00 1410.38   -1.37 (VIOLATED)
    u_stats.write_word[380]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1399.80 1399.04    0.76 (MET)
    u_stats_b1_m1.u_ram/wd_in[103] (fakeram_256x128)  310.09  318.46    8.37 (MET)

The setup class is the row add of statistics slice 2: from
``addend_word[66]`` to ``carry_kept`` it runs through 30 cells, all SLVT,
for 912 ps of logic, and the capture clock comes 64 ps before the launch
clock (40 ps after the reconvergence credit), because the two registers
hang on copies of two different gates. The solver's bank row, -98.8 ps at
the fourth run's resized placement, met by 42.5 ps; its worst path still
drives a select net of 63 loads and an OA211x2 into 33 fF (210 ps of slew).

Detailed routing on 14 threads took 55 min 30 s for its first iteration
(30,437 violations) and was down to 4 violations in a later iteration when
the session ended. The machine was replaced before the route was written, so
the fifth run has no routed database, no ECO stage and no sign-off run. Its
global-route figures above are its result.

The setup class that it left, the row add of a statistics slice, is taken
out in RTL for the next run: the add is split into a chunk-sum cycle and a
carry cycle (the specification's statistics update section), which took the
slice's worst internal path in a unit synthesis at SS from 636 to 441 ps.
