Register names at synthesis
===========================

Run: synthesis of the RTL of commit 8a48dca in a side flow folder, once with
the flow's settings and four times with changed settings, each netlist
judged by ``signoff run signoff/alf_est.toml --only rtl -D stage=1_synth``
(and the last one by ``--only equiv`` too). No placement or routing was run
with the changed settings.

Cause
-----

The ``rtl`` check of the third routing run left 3,225 registers unmatched
because 182 registers of the RTL and 197 of the netlist had no partner. Three
causes were traced in synthesis:

- Yosys's ``fsm`` pass recodes state machines one-hot and keeps the old name
  on the new register. The merge unit's 5-bit ``state`` became 23 flops and
  its ``far`` register 25, ``u_pic.trial_state`` and ``bank_release`` were
  recoded the same way, and 36 flops lost their names (``_161471_``, from
  ``alf_solver_merge.sv`` line 368). The check then withdrew the partners it
  had guessed from behaviour, and every register whose next state reads these
  controllers fell out with them, ``u_solver.count``, the lanes' ``load_3``
  and the accumulator clock-gate enables among them.
- ``proc_rom`` turns case tables of the solver sequencer and the activity
  class lookup into ROMs, and ``memory_dff`` moves the flops around them into
  the ROM read ports, which ``memory_map`` rebuilds as 30 flops without names.
- ``opt_dff`` replaces a flop without reset by a constant where its input is
  always that constant, since its start value is undefined. This removed the
  low bits of ``u_solver.u_seq.target_q`` (the row target is always 39 or 79)
  and one sign bit of the solver multiplier's rows.

Registers that synthesis merged (``valid_1`` and ``valid_2`` of the lanes,
the difference copies) are paired by the check and are not a cause.

Settings and results
--------------------

.. list-table::
   :header-rows: 1

   * - Synthesis
     - ``rtl`` verdict
     - Registers failing
     - Unpaired, RTL / netlist
     - SRAM inputs failing
     - Cells
   * - flow settings (``-noabc``)
     - open
     - 3,395 of 17,602
     - 186 / 200
     - 74
     - 95,240
   * - ``-nofsm``
     - open
     - 48 of 17,696
     - 7 / 30
     - 8
     - 95,448
   * - ``-nofsm -nordff``
     - open
     - 4 of 17,699
     - 3 / 0
     - 3 undecided
     - 95,565
   * - ``-nofsm -nordff``, flops with a start value of 0
     - pass
     - 0 of 17,700
     - 0 / 0
     - 0
     - 96,456

With all three changes every item of the check passed::

    registers   17655 of 17700 registers' next states proved equal to the RTL
    macros      1187 of 1187 macro inputs proved equal to the RTL
    random      0 differences from the RTL in 64 random runs of 20000 cycles

The 45 registers left to the random runs are bits of the classifier's
products. ``--only equiv`` on the same netlist proved 17,563 of 17,563
registers equal. Both runs printed a failure only for the pending rows
``alf_est:rtl`` and ``alf_est:equiv``, which the check asks to remove once
nothing fails under them.

The fix costs 1,216 cells (1.3%) and 0.4% of area, most of it from the start
values, which change how ABC maps the logic around those flops. The kit's
flops have no start value, so the attribute guides synthesis alone. A flop
that synthesis removed on its strength would show in ``gatesim``, which starts
the netlist from random states.

What was not run
----------------

The changed synthesis has not been placed or routed, so its timing is not
known, and neither the bench nor ``gatesim`` has run on its netlist. The one-hot
controllers that ``fsm`` built may have been faster than the RTL's own
encodings. The settings go into ``flow/config.mk`` for the next run from
synthesis; the layouts of the third routing run come from the old settings.
