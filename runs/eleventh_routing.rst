Eleventh routing
================

The eleventh run is ``make signoff`` from a clean clone, on the build
folder of the tenth run, with the ECO stage's two rounds made into one
repair that each round runs and that passes a route on when it meets the
sign-off's limits.

Cause
-----

The tenth run's record ended with a plan: balance the clock groups after
global routing and repair hold and slew there to margins that cover their
moves from estimate to extraction, so that the ECO stage finds nothing to
repair. Before changing the flow, the tenth run's global-routing database
(the global router's estimates) and its detailed route (read from the
extraction that the ECO stage had made of it) were timed endpoint by
endpoint in one session each (a probe script outside the repository, on
the flow's two corners):

.. list-table::
   :header-rows: 1

   * - Figure
     - Global routing
     - Detailed route, extracted
   * - Setup, worst (ps)
     - +19.38
     - +16.54
   * - Hold, worst (ps)
     - +9.94
     - -1.84 (``u_blocksum.g_phase[4].g_lane[8].g_used.sum[1]``, +10.99 at global routing)
   * - Pins over the slew limit
     - 0
     - 59 (worst 403.1 ps at ``place11494/A``), mostly outputs of the statistics slices' registers and OR3 and AO21 cells beside them
   * - Skew over the ``core_clk`` registers, SS / FF (ps)
     - 147.0 / 83.2
     - 145.9 / 81.7

Over the 25,643 hold endpoints with less than 40 ps at global routing, the
detailed route lost 1.56 ps on average, 9.8 ps at the 99th percentile and
24.1 ps at most. The clock groups' offsets from the mean moved by 7.5 ps
(standard deviation) at SS and 4.2 ps at FF, up to 30 ps for a gated group.
So a repair at global routing would need a hold margin near 35 ps, or a
slew margin of a quarter, before the detailed route came out with nothing
left to repair, and the ECO stage would still run for most routes. The
pre-route plan was not taken.

What does make the cold run long is the second round: it tested its route
against the repair's own margins (hold at least 10 ps) and against the
balance window (30 ps) for the skew over all registers. A balanced tree
keeps that skew near 39 ps (the ninth run: 38.4 ps), since the registers of
one group spread too, and a new route reads hold some ps under the repair's
margin (the ninth run: +10.0 ps repaired, +6.3 ps routed). So the second
round routed again after every first round, and a cold ``make signoff``
held three routes of the whole core after the flow's own.

Change (commits e66c7e4, 7524115)
---------------------------------

* One repair, ``flow/eco.tcl``, serves both rounds (``flow/eco_run.tcl``
  names the input, the extraction and the stem). It is the second round's
  repair of the ninth run: long-net buffers sized up on the extracted wire,
  the clock-group balance, then the electrical repair 20% under the limits,
  setup to 10 ps and hold to 10 ps, and the electrical repair and hold once
  more. So the first round already balances the tree.
* A round passes its route on unchanged when the route meets the sign-off's
  limits on the round's extraction: setup and hold at or above zero at both
  corners, no pin over the slew or capacitance limit, and the skew over the
  ``core_clk`` registers within the own clock check's 52 ps.
* The rounds route the whole block from its global routes. The route that
  keeps the untouched wires stays available (``FLOW_ECO_KEEP_WIRES=1``) and
  tested by the probe, since on this block it was no faster (tenth run).
* The long-net sizing takes each driver's database instance from the timer:
  on the flow's route some slew violators hang on register outputs, whose
  names with brackets the database does not find by name, and the first
  trial of this run stopped there after 4 minutes.

Run
---

``make signoff SIGNOFF_ARGS='--record -j 4'`` from a clean clone of commit
7524115 with an empty HOME, ``build`` linked to the tenth run's build
folder, started at 02:59 UTC::

    flow_stages: every stage's key is kept, no stage is redone
    ECO stage: new detailed route

The stages up to the detailed route are the tenth run's (the sixth run's
flow, repeated on this machine). The ECO stage's first round, on the
flow's detailed route:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - extraction session
     - 1 min
     - SPEF of the flow's detailed route
   * - repair session
     - 8 min
     - before: setup +16.5 ps, hold -1.8 ps, 59 pins over the slew limit,
       skew 145.9 ps at SS and 81.7 ps at FF; 2 buffers sized up on long
       nets (``place11554`` BUFx3 to BUFx16f, worst load 261.8 ps against
       the 256 ps target); 46 late groups, 184 cells to SLVT; 982 clock
       buffers in four passes (743, 218, 20, 1), skew 39.7 ps at SS and
       32.3 ps at FF; then setup -45.1 ps and hold -20.0 ps; repair: 123
       buffers in 107 nets and 28 cells resized for slew, 47 setup
       endpoints repaired, 1,794 hold buffers; setup +10.4 ps, hold
       +10.0 ps, no pin over the limits; 3,127 cells new or resized, 5,858
       nets given new global routes
   * - detailed route of the whole block
     - 2 h 14 min (iterations 28, 42, 30, 14, 11, 1 and 5 min), 42.0 GB peak
     - 31,201 violations after the first iteration, then 3,644, 2,114, 61,
       4, 4 and 0

The second round, on the extraction of the first round's route::

    ECO round 2 before, worst over both corners
    worst slack max 3.7
    worst slack min 3.3
    slew violations 1, capacitance violations 0
    Clock balance before: slow corner, 17632 registers, mean 483.5 ps, skew 38.3 ps
    Clock balance before: fast corner, 17632 registers, mean 270.8 ps, skew 34.1 ps
    ECO round 2: place11554 BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L, worst load slew 406.8 (target 256.0)

So the first round's route met setup, hold and the skew limit on its
extraction, and missed the slew limit on one pin:
``u_stats.g_slice[3].addend_word[77]$_DFF_P_/D`` at 406.8 ps, the only load
of ``place11554``, a placement-repair buffer 157 um west of it (x = 100 um
against 257 um, 44.3 fF of wire). The driver's own output slew is 17 ps,
so the slew is the wire's, and no size of the driver changes it; the round
had sized it up on the flow's route, where the same net read 261.8 ps, and
the new route gave the net a more resistive wire. ``repair_design`` left
it in both rounds (one violation left after each repair).

The second round then repaired as the first: 209 clock buffers (skew at SS
38.3 to 40.5 ps, so the balance of a tree already within the limit moved
it no closer), 20 buffers in 27 nets for slew, 14 setup endpoints, 226 hold
buffers; setup +11.0 ps, hold +10.0 ps, the one slew pin still over;
1,069 cells new or resized, 2,140 nets given new global routes. Its route
of the whole block started at 05:43 and was stopped at 05:50, since its
repair had left the one pin that made the round necessary, and the change
below went into a new run.

The placement coloured by unit with the cells of the first round (left)
and the routed block (right), both from the first round's database of this
run (``5_2_route_eco1.odb``, commit 7524115):

.. image:: eleventh_routing_units.png
   :width: 49%

.. image:: eleventh_routing_routed.png
   :width: 49%

The long net
------------

The electrical repair of the round does not buffer the net because it
times a net that it has not changed on the extracted wire but decides where
to buffer from the net's Steiner tree, and a 157 um two-pin net is not over
its limits there. Its long-wire repair does see it. In a trial session on
the first round's route and the second round's extraction (outside the
flow, one thread, the round's parasitics: placement estimates with the
extraction read over them), ``repair_design -slew_margin 20 -cap_margin 20``
with a wire-length limit gave:

.. list-table::
   :header-rows: 1

   * - ``-max_wire_length``
     - Long wires found
     - Buffers (nets)
     - Pins over the slew limit after it
   * - none (the round as run)
     - 
     - 20 (27)
     - 1
   * - 150 um
     - 13
     - 33 (36)
     - 0
   * - 100 um
     - 286
     - 306 (305)
     - 0

The resizer warns that limits under 151 um raise wire delays with its
buffers (``RSZ-0065``), so 150 um is the limit that the ECO round takes: it
catches the wires that only a repeater fixes and leaves the rest to sizing.
At 100 um the repeater on the net above sits at x = 183 um and its load
reads 49.8 ps.

Second change (commit 2034a41)
------------------------------

* The round's electrical repair gives wires over 150 um repeaters
  (``FLOW_ECO_MAX_WIRE``).
* The round balances the clock groups only while the register skew is over
  the limit.

Both change the rounds' key, so the first round ran again on the flow's
detailed route.

Second run
----------

``make signoff SIGNOFF_ARGS='--record -j 4'`` from a clean clone of commit
2034a41, on the same build folder, started at 05:50 UTC. The stages up to
the detailed route were kept by their keys again, and the first round ran
on the flow's detailed route with the same figures up to the repair, which
now found 19 long wires.
The first round's repair: 19 long wires, 139 buffers in 119 nets for
slew, 1,795 hold buffers; setup +11.2 ps, hold +10.0 ps, no pin over the
limits; 3,144 cells new or resized, 5,886 nets given new global routes. Its
route of the whole block: 31,015 violations after the first iteration,
then 3,598, 1,965, 67, 11, 11 and 0, in 111 min, 42.1 GB peak.

The second round, on the extraction of that route::

    ECO round 2 before, worst over both corners
    worst slack max -16.2
    worst slack min 3.3
    slew violations 0, capacitance violations 0
    Clock balance before: slow corner, 17632 registers, mean 484.1 ps, skew 40.1 ps
    ECO round 2: register skew 40.1 ps within 52 ps, no clock balance

The long wire and the slew class are closed on this route, but setup is
16.2 ps short (TNS -48.9 ps), against +3.7 ps on the first run's route of
the same repair with 33 fewer buffers: the route moves setup by more than
the round's 10 ps margin. The failing paths were not read in this session.
The second round repaired (1 long wire, 13 setup endpoints, 116 hold
buffers; setup +10.4 ps, hold +10.0 ps; 199 cells, 404 nets) and its route
of the whole block was in its second iteration when the run was stopped at
08:47 at the end of the session. No database of this run reached the
finishing stages or the sign-off.

Next
----

* Read the setup paths of the first round's route (``5_2_route_eco1.odb``
  with ``5_2_route_eco2.spef``) and find why the route costs up to 26 ps
  against the repair's estimates; the setup margin of the rounds
  (``ECO_SETUP_MARGIN``, 10 ps) did not cover it.
* The second round's route was stopped; a ``make signoff`` on this build
  folder runs the second round again (about 2 h), then the finishing stages
  and the checks (about 1 h 15 min).
