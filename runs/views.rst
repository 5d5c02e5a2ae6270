Hand-off views
==============

Run: ``make views`` step by step with the development switch
``VIEWS_ESTIMATE=1`` on a copy of the clock-tree database (``4_cts.odb``,
sha1 prefix 14867b7616acad090c90) of the flow run under way, on commit
f57a669, four threads a session.

**The views of the final database are not yet built.** The flow run had not
reached ``6_final.odb`` when this was written, and the Vt ECO's database does
not exist yet. The views below are development views in ``build/views_dev``,
timed on placement estimates, and no figure of them is a hand-off figure.
Once the final database exists, ``make views`` builds the hand-off views
from it, and ``make views VIEWS_ODB=...`` from the ECO's.

Views
-----

Each session read the database and the platform's libraries of its corners.
They took 15 s (abstract and netlist), 18 s (parasitics), 58 to 65 s (one
model each) and 58 to 86 s (one SDC each), at 0.7 to 2.4 GB of peak memory.

.. list-table::
   :header-rows: 1

   * - File
     - Size
     - Contents
   * - ``alf_est.lef``
     - 63 kB
     - 284.256 x 179.280 um, 393 signal pins (151 west on M4, 139 east on M4,
       103 north on M5), ``VDD`` and ``VSS`` on 8 M8 and 13 M9 straps each,
       the outline obstructed on M1 to M7
   * - ``alf_est_ss.lib``, ``_tt``, ``_ff``
     - 325 to 326 kB each
     - one cell ``alf_est``, 27 ports (393 bits), ``VDD`` and ``VSS`` as
       ``pg_pin``
   * - ``alf_est.v``
     - 14.0 MB
     - 102,621 instances, 9 of them SRAMs, no supplies
   * - ``alf_est_ss.spef``, ``_tt``, ``_ff``
     - 72.0 MB each
     - 102,691 nets, placement estimates
   * - ``alf_est_func.sdc``, ``alf_est_shift.sdc``
     - 222 kB and 208 kB
     - 1,199 commands each
   * - ``alf_est.gds``
     - none
     - not copied, because the clock-tree database has no GDS

What the tools gave, and the fixes
----------------------------------

``write_abstract_lef -bloat_occupied_layers`` wrote ``VDD`` and ``VSS`` as
pins on their M8 and M9 straps, as wanted, but it also obstructed every
occupied layer over the bounding box of its shapes, M8 and M9 and the six
implant layers included. On the first database tried (``3_2_place_iop.odb``
of the same run) it gave::

    LAYER M8 ;
     RECT  0 2.137 284.256 179.28 ;
    LAYER M9 ;
     RECT  0 2.137 284.256 179.28 ;

That obstruction covers the supply pins, and a top router would not reach
them. The abstract step now replaces the writer's obstructions by the whole
outline on each routing layer up to ``MAX_ROUTING_LAYER`` (M1 to M7), and
fails unless ``VDD`` and ``VSS`` are pins of the right use with shapes on
both M8 and M9. OpenROAD reads the result back as one master of 395 pins and
7 obstructions.

``write_timing_model`` listed the supplies as signal inputs, which a top
netlist without supplies would leave open. The port check found them::

    FAIL  build/views_dev/alf_est_ss.lib: VDD (input, 1 bit) is not a port of the RTL
    FAIL  build/views_dev/alf_est_ss.lib: VSS (input, 1 bit) is not a port of the RTL

The timing step now turns them into ``pg_pin`` groups with a
``voltage_map`` at the library's nominal voltage, and the check requires
exactly those two supply pins in every model.

Each model is written in a session with its corner alone, from the
functional SDC without its ``set_driving_cell`` line. The corners differ as
they should (arcs from the SS, TT and FF models, placement estimates, in ps):

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - ``out_valid`` clock to output, over the load table
     - 566 to 800
     - 426 to 577
     - 345 to 450
   * - ``reg_ack`` clock to output, over the load table
     - 271 to 506
     - 204 to 355
     - 164 to 269
   * - ``in_valid`` setup, hold
     - -156, 303
     - -138, 235
     - -130, 200

The SDC of each mode is written by ``write_sdc`` after the project's SDC is
read, so it names the reference registers of the port delays and the
endpoints of the crossings, and needs none of the project's Tcl. Read back
by a few lines of ``sta`` (not kept) with the netlist, the SS and FF parasitics and
the platform's libraries, each gave the slack of the session that wrote it:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup (ps)
     - Worst hold (ps)
     - Unconstrained endpoints
   * - ``func``
     - +10.30
     - -29.96
     - none
   * - ``shift``
     - +379.84
     - -6.35
     - 21,912

The 21,912 endpoints of ``shift`` are unconstrained with the project's own
``constraints/alf_est_shift.sdc`` on the database too. They sit behind clock
gates whose test enable ``scan_en`` holds open, which OpenSTA does not time.

Port check
----------

``make views-check`` on the development views::

    RTL          27 ports   393 bits  rtl/alf_est.sv
    LEF          27 ports   393 bits  build/views_dev/alf_est.lef
    Liberty      27 ports   393 bits  build/views_dev/alf_est_ss.lib
    Liberty      27 ports   393 bits  build/views_dev/alf_est_tt.lib
    Liberty      27 ports   393 bits  build/views_dev/alf_est_ff.lib
    netlist      27 ports   393 bits  build/views_dev/alf_est.v
    PASS  5 views match the RTL: 27 ports, 393 bits

``make views-check-selftest`` removes ``reg_ack`` from a copy of the LEF and
requires the check to fail on it, which it did::

    LEF          26 ports   392 bits  build/views_dev/selftest/alf_est.lef
    FAIL  build/views_dev/selftest/alf_est.lef: reg_ack (output, 1 bit) is missing from the LEF
    views disagree with the RTL or could not be read

On small hand-made views the check also failed on a bus widened in a model,
an output turned into an input in the netlist, a missing model, a model cut
short, and a LEF without its ``VSS`` pin.

Not run or not checked
----------------------

- No view of the final or the ECO database, and no GDS copy.
- The parasitics are placement estimates. The extraction path of
  ``views-spef`` has not run on this block. On a placed database it stopped
  as it should (``has no detailed routes to extract``), and on the
  platform's small routed example design (``gcd``, routed outside the
  project) it extracted 441 nets and wrote the three SPEF files.
- The models cover the functional mode only. They keep the block's 5%
  derates and the SRAMs' 10%, and the SRAM views are typical only, so
  their figures are estimates.
- No top has placed, routed or timed the block from the abstract and the
  models yet.
