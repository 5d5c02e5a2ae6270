Power-up reset order
====================

Run: ``make xcheck``, ``make bench`` and ``signoff run signoff/alf_est.toml
--only lock,design,bench,coverage,mutants`` on the RTL change of this record,
and ``scripts/xcheck.py --netlist`` on its synthesised netlist
(``build/flow/results/asap7/alf_est/base/1_2_yosys.v``).

What called for it
------------------

The four-state check failed on the frozen RTL and on the routed netlist of
the second routing run (``runs/second_routing.rst``) when both resets are held
for only their 10 cycles from power-up and the core is released first::

    xcheck: core_first (+core_reset=10 +cfg_reset=10): FAIL in 4.1 s
      XCHECK ERROR: reg_rdata is X at 79.370 ns
      XCHECK ERROR: reg_ack is X at 111.370 ns
      XCHECK ERROR: reg_rdata is xxxxxxxx at 115.370 ns

The core leaves its reset after 10 core cycles and three synchronizer
stages, while the configuration domain's flops are reset only at its third
``cfg_clk`` edge. In the cycles between, the core samples that domain's
handshake levels (release toggle, result-read level, status acknowledge,
framing acknowledge) at their power-up values, and its own state takes them
in. The integration notes asked the system to hold the core reset longer.

The change
----------

- ``alf_est``: a third reset synchronizer, ``u_cfg_reset_core``, takes the
  ``cfg_rst_n`` pin into the core domain.
- ``alf_regs``: the core reads the release, result-read, status and framing
  levels from the configuration domain as idle (low) while that synchronizer
  or the synchronized port reset of the configuration domain says that
  domain is in reset. Those are the levels that the configuration domain's
  own reset gives them. The settings snapshot and the solver's hold still
  follow the synchronized port reset alone, as before.
- The sign-off configuration lists the new synchronizer as a second reset
  chain of ``cfg_rst_n``.

A first version let the snapshot and the solver's hold follow the new
synchronizer too. The core then saw a configuration reset a few cycles
sooner, and the bench's ``cfg_reset`` run failed at its sixth set::

    fail run/test=cfg_reset,seed=6,host_delay=2: BENCH FAIL: 5 errors, after:
      ERROR at 59407.370 ns: set 6 of epoch 0: PCLIP is 001b1b17, expected 001b1b1f

That part of the run asserts the reset right after a picture's first block,
where the interface leaves the outcome free, so the run tests an order-free
outcome as if it were fixed. The version kept leaves the timing of the
snapshot as it was; the weakness of the run is listed in the verification
plan (Known weaknesses).

Results
-------

On the RTL::

    xcheck: together (+core_reset=40 +cfg_reset=10): PASS in 4.2 s
    xcheck: core_first (+core_reset=10 +cfg_reset=10): PASS in 4.7 s
    xcheck: cfg_first (+core_reset=80 +cfg_reset=10): PASS in 3.5 s

On the synthesised netlist (29,689 LVT and SLVT cell references simulated with
RVT models)::

    xcheck: together (+core_reset=40 +cfg_reset=10): PASS in 35.7 s
    xcheck: core_first (+core_reset=10 +cfg_reset=10): PASS in 36.5 s
    xcheck: cfg_first (+core_reset=80 +cfg_reset=10): PASS in 37.6 s

``make bench``: all 14 items passed. The function checks::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

Lines 99.36% and branches 98.42%; mutants 28 of 30 and 20 of 20 in control
logic, with the same two survivors as before, which the verification plan
lists.
