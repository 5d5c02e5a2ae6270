Integration notes
=================

These notes are for the encoder core that places eight copies of
``alf_est`` between its SAO stage and its ALF filter stage. The ports and
registers are specified in the interface description.

Place in the encoder core
-------------------------

Each of the eight encoder cores carries one ``alf_est`` between its SAO
stage, on the block's west edge, and its ALF filter stage, on its east edge.
Samples enter on the west pins, leave on the east pins a constant 8
``core_clk`` cycles after each beat is accepted, and the filter stage's line
delay is matched to those 8 cycles. The filter stage filters picture N with
the filter set that the block solved from picture N-1, which the host reads
through the register port on the north edge and passes on.

Neighbouring stages
-------------------

* The SAO stage must mark the first block of every picture with
  ``in_pic_start`` as well as the last with ``in_pic_end``. After a core reset
  the block gathers no statistics until ``in_pic_start`` arrives.
* The east port has no ready signal. The filter stage takes a beat in every
  cycle with ``out_valid`` and matches its line delay to the fixed 8 cycles.
* With ``HOLD_EN`` set, which is the default, ``in_ready`` stays 0 after the
  last beat of a picture until the host has read the new filter set and
  written ``RELEASE``. The SAO stage must absorb that wait, at most
  194,000 core cycles for a 2160p24 picture with a prompt host.

Host
----

The host reads a set as count, set, count (``COUNT``, the 75 ``FILTER``
words, ``COUNT``) after clearing ``STATUS.CORE_RESET``, and writes
``RELEASE`` once it has passed the set to the filter stage. A read of a result
register takes about 20 ``cfg_clk`` cycles.

Clocks and resets
-----------------

* ``core_clk`` at 1.0 GHz and ``cfg_clk`` at 250 MHz are asynchronous to
  each other. Both must run during a reset.
* Each reset must be held for at least 10 cycles of its clock. Either can be
  asserted alone, at any time.
* At power-up the two resets may be released in either order. The core
  synchronizes the ``cfg_rst_n`` pin in its own domain as well and reads the
  configuration domain's handshake levels as idle while that pin is
  asserted, so their power-up values can no longer clear
  ``STATUS.CORE_RESET`` or start a stray result read. The four-state check
  (``make xcheck``) holds both resets for only their 10 cycles, with the
  core released first, and passes (runs/power_up_reset.rst).
* Scan uses 16 chains with ``scan_en`` and ``test_mode`` at 1. Chains 0 to
  14 hold ``core_clk`` flops. Chain 15 holds the ``cfg_clk`` flops, then a
  lockup latch (``scan_lockup_15``), then ``core_clk`` flops. Every flop
  inverts (its scan output is ``QN``), so a chain of odd length inverts the
  shifted data.
* In shift the tester must drive ``core_clk`` and ``cfg_clk`` at 100 MHz
  (10 ns) with the same rising and falling edges, so the two clocks are
  synchronous there, unlike in operation. The lockup latch is transparent
  while ``cfg_clk`` is low. It passes the last ``cfg_clk`` flop's bit on the
  falling edge and holds it through the next rising edge, at which the first
  ``core_clk`` flop takes it. Half a period is thus left for the difference
  between the two clock trees and between the tester's two clock pins, and
  the shift constraints time this step for setup and hold on the common
  edges. The other paths between the clocks are functional crossings, which
  shifting does not use, and keep the bound of the functional mode.

Physical
--------

* The macro is 284.256 x 179.280 um, with a core of 279.936 x 174.960 um
  inset by 2.16 um, long side west to east. This outline was fixed at RTL
  freeze (runs/third_placement.rst). The ``in_*`` pins are on the west edge, ``out_*`` on the east edge above the
  SRAM row, and the register port, clocks and resets on the north edge.
* Signals use M1 to M7. M8 and M9 carry the supply straps, which are the
  block's power pins.
* The block's own static IR drop is 0.96% (6.75 mV) on VDD and 0.82% on
  VSS at 66.9 mW in the workload, fed at its M9 supply pins, on the routed
  database of the sixth routing run (runs/sixth_routing.rst). The block's limit is 3% per rail, fed at its own
  pins, and the encoder core's grid comes on top.

Hand-off views
--------------

``make views`` writes the views below into ``build/views`` from the
database that ``VIEWS_ODB`` names, by default the flow's final one, and
``VIEWS_ODB`` takes the Vt ECO's database once that exists. The GDS is the
one of the same name beside the database, or the one that ``VIEWS_GDS``
names. The file
``source_odb.txt`` beside them names the database that they came from.

=========================== ============================================================
File                        Contents
=========================== ============================================================
``alf_est.gds``             layout, a copy of the database's own GDS
``alf_est.lef``             abstract: outline, signal pins on the edges (M4 west and
                            east, M5 north), obstruction of the whole outline on M1 to
                            M7, and ``VDD`` and ``VSS`` as pins on every M8 and M9 strap
``alf_est_ss.lib``          timing model at SS (0.63 V, 100 C), functional mode
``alf_est_tt.lib``          timing model at TT
``alf_est_ff.lib``          timing model at FF
``alf_est.v``               netlist without physical-only cells and without supplies
``alf_est_{ss,tt,ff}.spef`` parasitics of the netlist
``alf_est_func.sdc``        constraints of the functional mode, in ps and fF
``alf_est_shift.sdc``       constraints of scan shift
=========================== ============================================================

* Each model is written in a session with its corner alone, so the fast
  model has the fast clock-to-output. The models are timed without port
  drivers, because the model would otherwise add the clock port's driver to
  every arc. They keep the block's own 5% derates, so a top that derates the
  macro's arcs again is pessimistic by that much.
* The SRAM views are typical only. The SRAM arcs are derated by 10% inside the
  block, and every figure that rests on them is an estimate.
* The kit has one set of extraction rules, so the three SPEF files hold the
  same parasitics.
* The SDC files are the project's constraints as the timer holds them on
  this layout. Port delays refer to the register whose clock arrival is
  nearest the mean, by its pin name in ``alf_est.v``, and the crossing
  exceptions list their endpoints. They need none of the project's scripts.
* ``make views`` ends with ``make views-check``, which compares the ports of
  the LEF, the three models and the netlist with the RTL top, by name,
  direction and width, and fails on any difference or on a view that it
  cannot read. ``make views-check-selftest`` shows that it fails on a LEF
  without ``reg_ack``.
