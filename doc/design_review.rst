Design review
=============

The architecture of the estimator was reviewed against the requirements before design
work, and a second review added three cases later. Each row gives the failing
case, its severity, the fix now in the specification or the reason for none,
and the testbench run or flow run that covers it. Runs are named as in the
verification notes (``+test=NAME``) and in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The set of picture N-1 was published about 150,000 cycles into picture N, so the first 1,900 blocks of N reached the filter stage before their set existed.
     - serious
     - ``in_ready`` is held at 0 after the last beat of a picture until its set is published (and, after the second review, until the host has read it).
     - ``workload`` and ``stalls``: no beat of the next picture before the set is read; ``picture_gap_cycles`` against 194,000.
   * - A host read racing a word-by-word copy of the set saw the same count twice over a mixed set, and a copy cut by a reset stayed torn.
     - serious
     - Both sets live in ``u_solve_mem`` and publication swaps the halves with the count in one core cycle. A core reset sets bit 31 of ``COUNT``.
     - ``host_race`` (count, set, count across publications), ``core_reset`` and ``cfg_reset`` with resets during reads.
   * - A configuration reset during publication stalled the data path or published a partial set.
     - serious
     - Nothing is copied to the configuration domain, and the core never waits for it while it is in reset.
     - ``cfg_reset``: reset held over three picture ends at full rate.
   * - ``in_ready`` and ``reg_ack`` accepted a transfer on the edge where reset took effect.
     - serious
     - Both are registers that fall before the logic behind them is reset, one cycle apart, and rise only after it has left reset.
     - ``reset_phase`` assertions, access in the first cycle after each reset in ``core_reset`` and ``cfg_reset``.
   * - A core reset in mid-block misframed the west stream for good and emptied the forward line.
     - serious
     - ``in_last`` frames every block, a mismatch sets a sticky error and realigns, statistics restart at the next ``in_pic_start``, and the forward line is not reset.
     - ``core_reset`` (reset at beats 0, 5 and 11 with the source still sending), ``framing``.
   * - The core's settings differed from the registers after either reset or during a change.
     - serious
     - The core takes a snapshot of the whole set at every picture start and holds the defaults as constants while the configuration domain is in reset.
     - ``settings``, ``core_reset`` (non-default settings across a core reset), ``cfg_reset`` (reset over a picture start).
   * - The cell estimate exceeded 51,000 at the smallest lane count.
     - serious
     - Only control state is reset, the set lives in ``u_solve_mem``, and the core is sized from the measured synthesis. The planned size is now that synthesis, about 96,500 cells.
     - First synthesis, cell counts by unit in the specification's unit table (95,164 flat in the sixth routing run, whose synthesis the seventh, eighth and ninth keep; the flow's rebuild from synthesis on a new machine at commit e4fe587 gave 95,164 again, runs/clean_rebuild.rst).
   * - Lane counts of 19 to 22 add cells but no rate.
     - moderate
     - LANES is 18 or 23, chosen from the first synthesis.
     - ``workload`` (cycles per block) and the first synthesis record.
   * - Scan chain 15 could not be made as short as the others while the set was held in ``cfg_clk`` flops.
     - moderate
     - The set lives in ``u_solve_mem``, and chain 15 is topped up with core flops after a lockup latch.
     - Floorplan and scan check in CI: 16 chains traced, 1,115 to 1,117 flops each (17,867 flops), chain 15 with 236 ``cfg_clk`` flops, the lockup latch and core flops (runs/sixth_routing.rst). Scan shift simulation (``make scan-shift``) passed on the routed netlist of the ninth routing run, 1,115 to 1,117 flops a chain (runs/ninth_routing.rst), as on those of the second to eighth. In shift the lockup step is timed for setup and hold, with both clocks on the tester's edges (integration notes, clocks and resets).
   * - The power grid skipped M7 although M6 and M8 are both horizontal.
     - moderate
     - Vertical M7 straps join M6 to M8 at the cut pitches of the kit.
     - Unconnected-supply check at the floorplan in CI. The sign-off ``grid`` and ``macros`` checks passed on the routed databases of the second and third routing runs: every supply pin of the cells and SRAMs is on its net, and each net, joined from M6 to the M8 and M9 pins only through the M7 straps, passes the power-grid check (runs/second_routing.rst, runs/third_routing.rst), and so did the fourth, sixth, eighth and ninth routing runs' (runs/fourth_routing.rst, runs/sixth_routing.rst, runs/eighth_routing.rst, and the ninth run's record run on commit b1f55ff, runs/ninth_routing.rst).
   * - The IR-drop limit was not shared with the level above.
     - moderate
     - None. The requirement gives this block 3% per rail and it is the only level built here. The integration notes give the measured drop.
     - Sign-off IR check at 3%: on the routed database of the eighth routing run, which routed clean, with the ``workload`` run's activity (66.88 mW) and the supplies fed at the M9 pins, the worst static drop is 0.97% on VDD and 0.82% on VSS, and the check passes (release run on commit 181bd63, runs/eighth_routing.rst). On the ninth routing run's database, with the clock group balance, the drop is 1.02% on VDD at 68.52 mW (record run on commit b1f55ff, runs/ninth_routing.rst), and 1.01% after its Vt ECO at 68.35 mW (record run on commit eeadd10, runs/vt_eco.rst). On the twelfth routing run's database, the first of the RTL of commit 3547bdf, it is 1.24% on VDD at 69.14 mW, and 1.24% after its Vt ECO at 68.98 mW (record runs in ``make signoff`` on commit 4712bf8, runs/twelfth_routing.rst).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The hold ended at publication, but the set reaches the filter stage only through the register port. Its 75 reads take at least 1,200 core cycles, so about 15 blocks of every picture left the east edge before their set.
     - serious
     - The hold ends only when the host writes ``RELEASE`` after the publication, or at once when a configuration reset is under way at or after the publication. ``picture_gap_cycles`` includes the host's read.
     - ``workload``: the bench asserts that no beat of the next picture is accepted before the set is read and ``RELEASE`` written.
   * - Gating ``in_ready`` asynchronously at the pin could drop it in mid-cycle, so the source counted a beat as accepted that the block never took, and either side could go metastable.
     - serious
     - The reset pin is synchronized for assertion as well as release. ``in_ready`` and ``reg_ack`` are registers that fall first, and the logic behind them is reset one cycle later. A beat accepted at the edge where ``in_ready`` falls is taken and forwarded.
     - ``reset_phase`` (resets at many phases with traffic offered), ``core_reset``.
   * - A core reset between two blocks could not be told from a picture start, so the rest of the picture was solved and published as a normal set.
     - serious
     - A new input ``in_pic_start`` marks the first block of every picture, and after a core reset no statistics are gathered until it arrives.
     - ``core_reset`` (reset between blocks in mid-picture, no set for that picture).
