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
register completes within 8 ``cfg_clk`` cycles.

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
  freeze (runs/third_placement.rst).
* Signal pins, as the LEF abstract of the released database places them
  (``make views``, eighth routing run with the Vt ECO; y counts from the
  south edge, x from the west edge):

  ======== ====== ========================================================== =================
  Edge     Layer  Pins                                                       Span (um)
  ======== ====== ========================================================== =================
  west     M4     ``in_valid``, ``in_data``, ``in_last``, ``in_pic_start``,  y 105.6 to 118.3
                  ``in_pic_end``, ``in_ready``
  west     M4     ``scan_en``, ``test_mode``, ``scan_in``                    y 52.1 to 53.8
  east     M4     ``out_*``, above the SRAM row                              y 140.9 to 171.7
  north    M5     ``core_clk``, ``core_rst_n``, ``cfg_clk``,                 x 147.5 to 147.8
                  ``cfg_rst_n``
  north    M5     ``reg_*``                                                  x 210.4 to 218.3
  north    M5     ``scan_out``                                               x 17.1 to 49.0
  ======== ====== ========================================================== =================

* Signals use M1 to M7. M8 and M9 carry the supply straps, which are the
  block's power pins: ``VDD`` and ``VSS`` are pins on every M8 and M9
  strap in the LEF.
* The LEF obstructs M1 to M7 over the whole outline except around the
  signal pins. Each pin's shape, widened by four pitches of its layer
  (0.192 um on M4 and M5), is left open on the pin's layer and on the layer
  above it (M5 over the west and east pins, M6 over the north pins).
  Inside these openings the block's own wires stay obstructed, except on
  each pin's own track, where the wire belongs to the pin's net. The
  encoder core can thus reach a pin along its own layer, or through a via
  from the layer above where the pin lies off the core's tracks. Apart from
  these openings the outline is closed to the core's routing below M8.
* Each copy should be placed with its pins on the encoder core's M4 and M5
  tracks. With the platform's tracks the origin of an unmirrored copy then
  lies on a multiple of 0.048 um in x and y, and that of a mirrored copy
  0.024 um off such a multiple in the mirrored axis. Pins half a pitch off
  the tracks have access points, but in our routing trial the router left
  spacing violations at them even with no obstruction at all (run record
  "Pin access of the abstract", section Routing trial).
* The block's own static IR drop is 1.24% (8.66 mV) on VDD and 1.24% on VSS at 68.98 mW in the workload, fed at its M9 supply pins
  (record run of the Vt ECO's database of the twelfth routing run, commit
  4712bf8, runs/twelfth_routing.rst). The
  block's limit is 3% per rail, fed at its own pins, and the encoder core's
  grid comes on top.

Port budgets
------------

The budgets are the specification's, stated in the sign-off configuration
and in the constraints (``constraints/alf_est.sdc``). They are the time
outside the block: an input may arrive up to its input delay after the
clock edge, and an output must be ready its output delay before the next
edge. Both count from the clock's mean arrival at the registers of that
clock inside the block, with a ``BUFx2_ASAP7_75t_R`` driving each input and
5 fF on each output, and the minimum delay is 0 for hold. The encoder
core's wiring between the block and its neighbours must fit in these
delays, together with the difference between its clock at the neighbour's
registers and the block's mean arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - ``in_valid``, ``in_data``, ``in_last``, ``in_pic_start``, ``in_pic_end``; ``in_ready``
     - ``core_clk``, 1.0 ns
     - 0.400
     - 0.450
   * - ``out_*``
     - ``core_clk``, 1.0 ns
     -
     - 0.450
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``; ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``, 4.0 ns
     - 1.800
     - 1.800
   * - ``scan_in[0]`` to ``scan_in[14]``; ``scan_out*``
     - ``core_clk``
     - 0.400
     - 0.450
   * - ``scan_in[15]``
     - ``cfg_clk``
     - 1.800
     -

Worst slack measured at the ports by the release run of release 1.1's
Vt ECO database (``signoff run signoff/alf_est_eco.toml --release``,
commit 181bd63, eighth routing run, RTL before commit 3547bdf), functional
mode, read from its timing reports; setup at SS and hold at FF, in ps. It
was not measured again by port on the handed-off database of the twelfth
routing run, whose worst slack over all paths is setup +5.1 ps at SS and
hold +6.3 ps at FF:

.. list-table::
   :header-rows: 1

   * - Ports
     - Inputs, setup at SS
     - Inputs, hold at FF
     - Outputs, setup at SS
     - Outputs, hold at FF
   * - ``in_*``
     - +219.4
     - +10.9
     - +99.4 (``in_ready``)
     - +174.7
   * - ``out_*``
     -
     -
     - +278.5
     - +44.0
   * - ``reg_*``
     - +1910.0
     - +18.8
     - +1923.1
     - +51.2
   * - ``scan_*``
     - +241.9
     - +14.1
     - +146.8
     - +56.8

On the handed-off database of the twelfth routing run (record run of
``signoff/alf_est_eco.toml``, commit 4712bf8) the ``core_clk`` registers at
the ports lie within 12.5 ps of the clock's mean arrival at SS (11.0 ps at
TT, 13.3 ps at FF) against the 50 ps bar, and the ``cfg_clk`` ones within
13.5 ps.

Power
-----

The sign-off's power figure is taken at TT with the activity of the bench's
``workload`` run (377.8 us of three full pictures with their solves, both
clocks at their operating periods), from a simulation without cell delays,
so glitch power is left out. The SRAM power is what their views and the
sign-off configuration state, so the total is an estimate.

.. list-table::
   :header-rows: 1

   * - TT, workload
     - Closed database
     - After the Vt ECO (handed off)
   * - total power (mW)
     - 69.14
     - 68.98
   * - leakage (mW)
     - 1.355
     - 1.300

Closed database: record run of ``signoff/alf_est.toml``; after the ECO:
record run of ``signoff/alf_est_eco.toml``; both in ``make signoff`` on
commit 4712bf8, twelfth routing run (runs/twelfth_routing.rst).

Hand-off views
--------------

``make views`` writes the views below into ``build/views`` from the
database that ``VIEWS_ODB`` names, by default the Vt ECO's database
(``build/eco``), which is the one handed off. The GDS is the
one of the same name beside the database, or the one that ``VIEWS_GDS``
names. The file
``source_odb.txt`` beside them names the database that they came from.

=========================== ============================================================
File                        Contents
=========================== ============================================================
``alf_est.gds``             layout, a copy of the database's own GDS
``alf_est.lef``             abstract: outline, signal pins on the edges (M4 west and
                            east, M5 north), obstructions on M1 to M7 that leave the
                            signal pins open, and ``VDD`` and ``VSS`` as pins on every
                            M8 and M9 strap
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
* ``make views-check`` then runs the detailed router's pin access on the LEF
  (``make views-access``). The check writes a small top that holds the
  macro alone on the platform's technology and tracks, runs it once with the
  pins on the tracks and once half a pitch off them, and fails unless every
  signal pin has an access point in both. ``make views-access-selftest``
  shows that it fails on a copy of the LEF obstructed over the whole outline
  on M1 to M7. ``make views-access-probe`` runs both on a small macro with
  the block's pin plan (the platform's gcd design), so it needs no database
  of the block.
* The LEF of release 1.1 was written before the pin cut-outs and obstructs
  the whole outline on M1 to M7, so it gives no access point to a pin half a
  pitch off the tracks. The LEF of the twelfth routing run's handed-off
  database has the cut-outs, and the check finds access points for all 393
  signal pins on and half a pitch off the tracks (``make views`` in ``make
  signoff`` on commit 4712bf8).
