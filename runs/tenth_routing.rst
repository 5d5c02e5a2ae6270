Tenth routing
=============

The tenth run keeps the untouched nets' detailed wires in the ECO stage.
Up to the ninth run each ECO round routed the whole block again, about two
hours a round on this machine, so that one cold ``make signoff`` took longer
than a working session (``clean_rebuild.rst``). Every earlier attempt to keep
the wires had broken down in the router's first iteration (3.15 million
violations after it on the clean rebuild's route, 1.28 million at 30% in the
eighth run), with ``checkConnectivity break`` on 11,750 nets and a crash,
while the same router on the unchanged route counted 1,406 at 30%.

Cause
-----

The repair session ran the extractor (``extract_parasitics``) on the
database that it then wrote. The extractor orders the wires of every net
that it reads, in the database, and the router of the next session no
longer finds those wires connected. The unchanged route had not been
through the extractor, which is why it routed.

The cause was found on the platform's small design (gcd, 432 routed nets),
routed by the platform flow and then given the ECO stage's steps: hold
repair to 35 ps, which adds a few buffers, legalization with the unchanged
cells locked, the wires taken off the touched nets, incremental global
routing, and the ECO stage's route in a session of its own
(``flow/eco_route.tcl``). ``make eco-route-probe`` (``tests/eco_route``)
repeats it. With the extractor run in the repair session::

    probe: 1 cells new or resized, 2 nets touched, 0 other nets with new guides
    ECO route: 430 nets keep their detailed wires, 2 are routed again
    Error: checkConnectivity break, net _009_
    [ERROR DRT-0206] checkConnectivity error.

49 nets broke, of which 2 were touched. With the same repair reading the
SPEF of an extraction made in a session of its own::

    probe: 8 cells new or resized, 16 nets touched, 0 other nets with new guides
    ECO route: 423 nets keep their detailed wires, 16 are routed again
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    ECO route: 0 violations after 0 min

In both probe runs the incremental global routing gave none of the
untouched nets new guides. Taking the guides off the untouched nets (tried
by hand on gcd before the probe was written, with the extractor not run)
left 98 violations that the router did not remove in 64 iterations.

Change (commits c38b96f to 8aa1cb0)
-----------------------------------

* Each round extracts its input in a session of its own
  (``flow/eco_extract.tcl``), which writes the SPEF and no database; the
  repair session reads the SPEF. The repair sees the same parasitics as
  before, since the old session also read back the SPEF that it had written.
* The route keeps the wire of every net that the repair left alone. The
  nets on new and resized cells and the nets whose pins changed lose their
  wires as before; so does any other net whose global-route guides the
  incremental global routing changed (``flow/eco_guides.tcl``).
* One route script serves both rounds. It fails if violations remain. The
  make target then opens the nets of pins that DRT-1231 names (a pin without
  an access point on a net left alone), if any, and routes once more, and
  else routes the whole block again from its global routes, as the stage did
  before. On gcd, a log naming one pin opened its net and the route was
  clean, and a log without such a line stopped the session.
* CI runs the probe beside its flow.

Run
---

``make signoff SIGNOFF_ARGS='--record -j 4'`` from a clean clone of commit
8aa1cb0, with ``build`` linked to the build folder of a run of the first
lines of ``make signoff`` (stage restore, global routing, stamps, detailed
routing, stamp) from a clean clone of commit f7d02c4, started on an empty
folder on a new machine of the same kind (AMD EPYC, 15 cores, 47 GB). Both
commits have the same inputs up to detailed routing, so the restore kept
every stage::

    flow_stages: every stage's key is kept, no stage is redone

The stages up to detailed routing repeated the clean rebuild's figures on
this faster machine: 290 hold buffers at global routing, and the detailed
route's violations after each iteration were 29,826, 3,425, 1,754, 37, 3,
2, 2 and 0, in 1 h 38 min at 43.4 GB (platform flow's ``Elapsed time``).
Synthesis took 3 min 11 s, global placement 15 min 19 s and global routing
with its repair 22 min 30 s.

The ECO stage's first round:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - extraction session
     - 1 min
     - SPEF of the detailed route
   * - repair session
     - 4 min
     - as in the seventh run's B attempt and the clean rebuild's trial:
       before setup +16.5 ps, hold -1.8 ps; 125 slew violations, 31 cells
       resized, 123 buffers in 108 nets, 507 hold buffers; after setup
       +20.3 ps, hold +10.0 ps; 661 cells new or resized, 1,331 nets with
       new global routes, 0 other nets with new guides; 102,532 nets keep
       their detailed wires
   * - detailed route, untouched wires kept
     - pin access 8 min; first iteration 26 min 35 s, second 23 min 9 s,
       third at 20% after 45 min, when the run was stopped
     - 7,659 violations after the first iteration, 3,451 after the second;
       up to 42.3 GB; no ``checkConnectivity`` error so far (both earlier
       trials reported it after their first iteration)

The route that keeps the wires now converges like a full one, but it is not
faster. The router's first three iterations skip the nets that have a wire
(``RipUpMode::INCR``), but every iteration still sweeps the whole core with
its workers and checks every shape in them, and the first iteration took
5 h 45 min of processor time against 4 h 59 min for the full route's. The
full route of the same block took 23 min 21 s, 36 min 23 s and 20 min 33 s
for its first three iterations, and the third iteration of the kept-wire
route was slower still. So the ECO stage costs at least as much as before,
and a cold ``make signoff`` stays near nine hours here.

The run was stopped in the third iteration of the first round's route at
02:22, because it could not end within the session and a CI run beside it
had brought the machine to 45 of its 47 GB. The first round's done file is
written only after its route, so a later ``make signoff`` on a kept build
folder runs the first round again. The run made no new layout (its detailed
route is the sixth run's, repeated), so this record has no picture.

Next
----

The ECO stage costs two detailed routes of the whole core, whether it
keeps wires or not, and the flow's own margins before routing decide
whether it has anything to repair. The figures for a flow that needs no ECO:
after the flow's detailed route the repair found setup +16.5 ps, hold
-1.8 ps at FF and 125 pins over 80% of the slew limit; the clock balance of
the second round brings the spread of the register groups' means from
145 ps to 39 ps at SS, and at global routing the groups' offsets are
already within 7.4 ps of the extracted ones (eighth and ninth routing
runs). Balancing the clock groups after global routing, and repairing
hold and slew before detailed routing to margins that cover the 12 ps of
hold and the slew moves from estimate to extraction, would let the ECO
stage find nothing to repair in most runs and keep it as a safety net. That
is a new run from global routing on.
