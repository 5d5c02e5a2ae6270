Hand-off views
==============

Run: the steps of ``make views``, one after the other, on a copy of the
flow's final database (``6_final.odb``, sha1 prefix 83ba0461167ff4b8d9e1,
and its GDS, written at 19:04) of the flow run on the main line, with the
scripts of commit 56fd54d, four threads a session. The scripts were first
developed with the switch ``VIEWS_ESTIMATE=1`` on a copy of that run's
clock-tree database (``4_cts.odb``), which found the two faults below.

These are views of the flow's final database, before the Vt ECO. The ECO's
database does not exist yet, and its views are to be built with
``make views VIEWS_ODB=...`` once it does.

Views
-----

Each session read the database and the platform's libraries of its corners.
They took 22 s (abstract and netlist), 55 s (extraction), 83 to 88 s (one
model each) and 93 s or less (one SDC each), at 1.0 to 2.8 GB of peak
memory.

.. list-table::
   :header-rows: 1

   * - File
     - Size
     - Contents
   * - ``alf_est.gds``
     - 147.8 MB
     - equal to the database's GDS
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
     - 14.1 MB
     - 103,690 instances, 9 of them SRAMs, no supplies
   * - ``alf_est_ss.spef``, ``_tt``, ``_ff``
     - 168.5 MB each
     - 103,760 nets, extracted by OpenRCX
   * - ``alf_est_func.sdc``, ``alf_est_shift.sdc``
     - 215 kB and 211 kB
     - 1,199 commands each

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
them. The abstract step replaces the writer's obstructions by its own on
each routing layer up to ``MAX_ROUTING_LAYER`` (M1 to M7), and fails unless
``VDD`` and ``VSS`` are pins of the right use with shapes on both M8 and
M9. In this run its own obstruction was the whole outline, which gives no
access point to a pin half a pitch off the router's tracks. The step now
leaves each signal pin open (run record "Pin access of the abstract").
OpenROAD read the development abstract back as one master of 395 pins and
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
they should (arcs of the final database's models, in ps):

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - ``out_valid`` clock to output, over the load table
     - 511 to 745
     - 376 to 527
     - 298 to 403
   * - ``reg_ack`` clock to output, over the load table
     - 247 to 481
     - 181 to 332
     - 142 to 247
   * - ``in_valid`` setup, hold
     - -107, 268
     - -92, 199
     - -86, 163
   * - worst setup, worst hold in the model's session
     - +18.11, +7.86
     - +279.41, +3.99
     - +314.94, +0.33

The hold slack of the FF session is lower than that of the functional SDC
(+8.78 ps over SS and FF), because the model's SDC leaves the inputs
undriven, so their edges are sharper.

The SDC of each mode is written by ``write_sdc`` after the project's SDC is
read, so it names the reference registers of the port delays and the
endpoints of the crossings, and needs none of the project's Tcl. Read back
by a few lines of ``sta`` (not kept) with the netlist, the SS and FF
parasitics and the platform's libraries, each gave the slack of the session
that wrote it:

.. list-table::
   :header-rows: 1

   * - Database
     - Mode
     - Worst setup (ps)
     - Worst hold (ps)
     - Unconstrained endpoints
   * - ``6_final.odb``
     - ``func``
     - +18.03
     - +8.78
     - none
   * - ``4_cts.odb``, estimates
     - ``func``
     - +10.30
     - -29.96
     - none
   * - ``4_cts.odb``, estimates
     - ``shift``
     - +379.84
     - -6.35
     - 21,912

The 21,912 endpoints of ``shift`` are unconstrained with the project's own
``constraints/alf_est_shift.sdc`` on the clock-tree database too. They sit behind clock
gates whose test enable ``scan_en`` holds open, which OpenSTA does not time.

Port check
----------

``make views-check`` on the views of the final database::

    RTL          27 ports   393 bits  rtl/alf_est.sv
    LEF          27 ports   393 bits  build/views/alf_est.lef
    Liberty      27 ports   393 bits  build/views/alf_est_ss.lib
    Liberty      27 ports   393 bits  build/views/alf_est_tt.lib
    Liberty      27 ports   393 bits  build/views/alf_est_ff.lib
    netlist      27 ports   393 bits  build/views/alf_est.v
    PASS  5 views match the RTL: 27 ports, 393 bits

``make views-check-selftest`` removes ``reg_ack`` from a copy of the LEF and
requires the check to fail on it, which it did::

    LEF          26 ports   392 bits  build/views/selftest/alf_est.lef
    FAIL  build/views/selftest/alf_est.lef: reg_ack (output, 1 bit) is missing from the LEF
    views disagree with the RTL or could not be read

On small hand-made views the check also failed on a bus widened in a model,
an output turned into an input in the netlist, a missing model, a model cut
short, and a LEF without its ``VSS`` pin.

Not run or not checked
----------------------

- No views of the Vt ECO's database, which does not exist yet.
- The models cover the functional mode only. They keep the block's 5%
  derates and the SRAMs' 10%, and the SRAM views are typical only, so
  their figures are estimates.
- The kit has one set of extraction rules, so the SS, TT and FF parasitics
  are one extraction.
- No top has placed, routed or timed the block from the abstract and the
  models yet.
- The LEF of this run predates the pin access check, which fails on an
  obstruction of the whole outline.
