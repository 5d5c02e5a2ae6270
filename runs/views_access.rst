Pin access of the abstract
==========================

Run: the detailed router's ``pin_access`` of the installed OpenROAD (26Q2)
on hand-written test macros and on the abstracts of the pin access probe
(``make views-access-probe``, commits ccf0e78 and 798171f), four threads.
The block's own database is not built on this machine, so no abstract of
the block was checked.

Cause
-----

The abstract step replaced the writer's obstructions by the whole outline on
M1 to M7. All 393 signal pins of the block lie under it, on M4 on the west
and east edges and on M5 on the north edge. We placed a 9.984 um test macro
with one M4 pin on its west edge (``a``) and one M5 pin on its north edge
(``b``), obstructed the same way, alone in a small top with the platform's
technology LEF and tracks. With the pins half a pitch off the top's tracks,
pin access stopped::

    [ERROR DRT-0073] No access point for u_cov/a (blk).

With the pins on the tracks the router reached both pins along their own
layers, and the obstruction made no difference. Half a pitch off, which is
where the pins of a mirrored copy fall, it can reach a pin only through a
via to the layer above, and the obstruction covers that layer too. Without
any obstruction it found 8 such via access points.

Fix
---

The abstract step now cuts each signal pin out of the obstruction on the
pin's layer and on the layer above it, widened by four pitches of the pin's
layer (0.192 um on M4 and M5). The rest of the outline stays obstructed on
M1 to M7, and M8 and M9 stay open for the supply pins. The width came from
the test macro, half a pitch off the tracks:

.. list-table::
   :header-rows: 1

   * - Cut-out layers
     - Widened by (um)
     - Result
   * - none (whole outline)
     -
     - DRT-0073 at ``a``
   * - pin's layer
     - 0.096 to 0.384
     - DRT-0073 at ``a``
   * - pin's layer and the one below
     - 0.096 to 0.384
     - DRT-0073 at ``a``
   * - pin's layer and the one above
     - 0.096
     - DRT-0073 at ``a``
   * - pin's layer and the one above
     - 0.144
     - DRT-0073 at ``b``
   * - pin's layer and the one above
     - 0.160 to 0.384
     - access points at both

The block's own wires reach into the cut-outs, so their exact shapes there
(the writer's shapes at a bloat of 0) are obstructed again, except on each
pin's own track (section Block wires in the cut-outs).

Only the widening across the pin mattered. Along the pin, one pitch beyond
its end was enough. On the tracks every cut-out widened by 0.096 um or
more passed. Widened by one pitch (0.048 um) they all failed at ``a``,
because the obstruction's edge then stands too close to the pin.

Check
-----

``make views-check`` now runs ``scripts/check_pin_access.py`` on the LEF.
It writes a DEF top with the macro alone, 8.64 um from the die corner (a
common multiple of the platform's track pitches), one net on each signal
pin, and runs ``pin_access`` on M2 to M7 with the macro on the tracks and
half a pitch (0.024 um) off them. It fails on DRT-0073, on a session that
ends with an error or outlasts its time limit, on a result it cannot read,
and on any signal pin without access points. It also failed, as it should,
with a missing LEF, with ``openroad`` off the path, with a time limit of
0 s and with an unknown routing layer.

The probe takes the platform's gcd design to pin placement on a 27.648 x
17.280 um outline with the block's pin plan (34 pins west and 18 east on M4,
two tracks apart, 2 north on M5) and ``VDD`` and ``VSS`` on M8 and M9
straps, writes its abstract with the abstract step, and runs the self-test.
From the check's output on the new abstract::

    gcd: 54 signal pins, 27.648 x 17.28 um, placed 8.64 um from the die corner
    on tracks                shift (0.0, 0.0) um: 54 of 54 signal pins have access points
    half a pitch off tracks  shift (0.024, 0.024) um: 54 of 54 signal pins have access points
    PASS  every signal pin of gcd has access points in both placements

and on its copy obstructed over the whole outline on M1 to M7::

    half a pitch off tracks  shift (0.024, 0.024) um: no result
    FAIL  half a pitch off tracks: [ERROR DRT-0073] No access point for u_block/clk (gcd).

.. list-table::
   :header-rows: 1

   * - Probe abstract
     - On the tracks
     - Half a pitch off
   * - whole outline on M1 to M7
     - 54 of 54 pins
     - DRT-0073, no result
   * - pins cut out
     - 54 of 54 pins
     - 54 of 54 pins

Each pin access session took under a second and 0.1 GB, the check 1.7 s
and the self-test 2.5 s. The probe took 43 s from an empty folder, most of
it in the platform flow up to pin placement.

Routing trial
-------------

Access points do not prove that a route is clean, so we routed two copies
of the probe macro (its abstract at pin placement) side by side in a small top, 8.64 um apart, the first
one's east pins wired to the second one's west pins and the clock and reset
pins joined (20 nets), with ``global_route`` and ``detailed_route`` on M2
to M7. The first copy stood on the tracks.

.. list-table::
   :header-rows: 1

   * - Second copy
     - Abstract
     - Violations
     - Time
   * - on the tracks
     - pins cut out
     - 0
     - 12 s
   * - on the tracks
     - whole outline
     - 0
     - 16 s
   * - half a pitch off
     - whole outline
     - stops at pin access, DRT-0073 at ``clk``
     - 1 s
   * - half a pitch off
     - no obstruction
     - 5
     - 503 s
   * - half a pitch off
     - pins cut out
     - 49 when stopped
     - 900 s

Half a pitch off, the violations stood at the second copy's west pins,
end-of-line keep-outs and shorts on M4 and M5 and cut spacing on V4, with
no obstruction as well. Pins two tracks apart that lie between the tracks
leave the router little room for their vias, so copies are to be placed on
the tracks, and the integration notes say so.

Block wires in the cut-outs
---------------------------

The probe stops at pin placement, so its abstract has no wires. We took the
same design through detailed routing (3 min 52 s on four threads) and read
the writer's exact shapes. The pins' M4 wires start on the pins and run
inward, and two of them jog up to M5 at x = 0.144 um, inside the M5
cut-out. The clock and reset wires run down from their M5 pins inside
theirs. A top that routed into those openings would have hit hidden metal.

.. list-table::
   :header-rows: 1

   * - Block shapes inside the cut-outs
     - Two routed probe copies on the tracks
   * - left open
     - not tried (hidden metal)
   * - obstructed, pin tracks too
     - 79 violations after five iterations, stopped at 600 s
   * - obstructed, pin tracks open
     - 0 violations, 8 s

With the pin's own track obstructed, the obstruction abutted the end of
every pin. The check passes on the abstract of the routed probe (54 of 54
pins on and off the tracks) and fails on its whole-outline copy with
DRT-0073.

Not run or not checked
----------------------

- The block's own abstract was first checked in the twelfth routing run
  (``make views`` of the Vt ECO's database on the third ECO round's,
  inside ``make signoff`` on commit 4712bf8): 393 of 393 signal pins have
  access points on the tracks and half a pitch off, and ``make
  views-access-selftest`` fails its whole-outline copy with DRT-0073
  (``runs/twelfth_routing.rst``).
- The check finds access points and does not route. The routing trial was
  run by hand and is not kept.
- Only pins on M4 and M5 were tried. The three cell LEFs are read, but the
  top places no cell.
- ``make views-access-probe`` stops at pin placement, so it does not
  exercise the block's wires inside the cut-outs. The routed probe was run
  by hand.
- A foreign wire of the top could still come down from the layer above
  onto a pin's own track inside the opening, where the pin's wire is not
  shown. We did not route a top with the block's abstract to see whether a
  router does so.
