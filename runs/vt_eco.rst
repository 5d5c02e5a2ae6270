Threshold-voltage ECO
=====================

The ECO (``make eco``, scripts in ``eco/``) was developed on a copy of the
current flow run's clock-tree database (``4_cts.odb`` with its SDC), timed
with parasitics estimated from the placement (``make eco-dev``). Once that
run's closed, routed database existed, the ECO's swap, checks, write step,
Vt script and GDS step ran on a copy of it (``make eco-apply eco-vt`` and
``make eco-gds``) with the flow's extraction. Its own sign-off run was not
run, so the ECO is not signed off.

Shares before any swap
----------------------

RVT is already far over the 35% floor on both databases, and SLVT far under
its cap. On the clock-tree database (Vt script, ``check_vt_eco_start``)::

    RVT       68387   66.6%       7084.5   45.8%
    LVT       27706   27.0%       7568.0   49.0%
    SLVT       6519    6.4%        802.9    5.2%
    total    102612              15455.4

On the closed database (Vt script, ``check_vt_eco_start``)::

    RVT       68519   66.1%       7098.1   45.6%
    LVT       27558   26.6%       7516.5   48.3%
    SLVT       7604    7.3%        953.2    6.1%
    total    103681              15567.8

Synthesis maps most logic to RVT (69.2% at the floorplan), and the flops,
clock buffers, ties and taps take LVT as the first flavour named. With the
committed goal of 36% the ECO swaps no cell, and the ECO's database equals
the closed one. Whether to swap further than the floor, for leakage alone,
is not decided here.

Closed database
---------------

The swap session found nothing to do, all four check sessions passed in
the first round with nothing to swap back, and the write step wrote the
database, netlist, DEF and a new extraction. The Vt script then read the
same shares on the ECO's database, with the floor checked::

    ok    SLVT is 7.33% of cells, at most 25%
    ok    RVT is 66.09% of cells, at least 35%

Slack on the flow's extraction, one corner in a session, is the same before
and after:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before and after (ps)
     - Hold before and after (ps)
   * - ``func``
     - SS
     - +18.03
     - +23.19
   * - ``func``
     - FF
     - +315.26
     - +8.32
   * - ``shift``
     - SS
     - +410.43
     - +23.19
   * - ``shift``
     - FF
     - +651.99
     - +8.32

Development run
---------------

To exercise the swap and its checks, the development run raised the goal
on the command line (``make eco-dev ECO_RVT_GOAL=85``, 4 threads). The swap
session (``func``, SS) took its steps by slack and stopped at the goal in the
step of 80 ps::

    300 ps   func   slow   setup    10.26 ps  hold     8.03 ps  RVT  78.71%  LVT  15.90%  SLVT   5.39%
    200 ps   func   slow   setup     9.89 ps  hold     8.13 ps  RVT  82.52%  LVT  12.57%  SLVT   4.90%
    150 ps   func   slow   setup     9.49 ps  hold     8.20 ps  RVT  84.56%  LVT  10.76%  SLVT   4.68%
    110 ps   func   slow   setup     9.47 ps  hold     8.22 ps  RVT  84.95%  LVT  10.41%  SLVT   4.64%
    80 ps    func   slow   setup     9.47 ps  hold     8.22 ps  RVT  85.00%  LVT  10.36%  SLVT   4.64%
    18834 cells swapped to RVT

Each step was mended in one round (94, 87, 221, 54 and 0 cells swapped
back). The check session of ``func`` at SS then read the same slack with
the SDC read again on the frozen database, and swapped nothing back::

    frozen   func   slow   setup    10.30 ps  hold     7.94 ps  RVT  66.65%  LVT  27.00%  SLVT   6.35%
    swapped  func   slow   setup     9.47 ps  hold     8.22 ps  RVT  85.00%  LVT  10.36%  SLVT   4.64%

The session of ``func`` at FF found 33 hold endpoints below the margin and
below their frozen slack, and swapped 177 cells back in two rounds. Its
second pass, and the ``shift`` sessions at both corners after it, swapped
nothing back::

    func fast    mend round 1: 33 failures, 173 cells swapped back
    func fast    mend round 2: 6 failures, 4 cells swapped back
    mended   func   fast   setup   204.56 ps  hold   -12.11 ps  RVT  84.83%  LVT  10.53%  SLVT   4.64%

These sessions ran one at a time, each started only with 14 GB of memory
free, through the same make targets (``eco-check`` with one entry of
``ECO_CHECKS`` each). The ``func`` session at SS ran before the FF mend and
was not run again after it. The 177 cells went back to their frozen
flavours, which cannot lower setup at SS.

The write step and the Vt script then gave 84.8% RVT, and the frozen check
of the ECO's configuration passed every kept item, with 18,657 cells
resized and none added, removed or moved (``signoff run
signoff/alf_est_eco.toml --only frozen -D eco=build/eco_dev -D start=4_cts``,
58 s)::

    RVT       87044   84.8%      12192.1   78.9%
    LVT       10808   10.5%       2626.1   17.0%
    SLVT       4760    4.6%        637.2    4.1%
    PASS  frozen       24 of 24 items passed, 58 s

With a floor of 90% given to the Vt script as a bad input, it failed as it
should::

    FAIL  RVT is 84.83% of cells, below 90%

.. list-table::
   :header-rows: 1

   * - Clock-tree database, placement parasitics
     - Frozen
     - Swapped (goal 85%)
   * - RVT share
     - 66.65%
     - 84.83%
   * - LVT share
     - 27.00%
     - 10.53%
   * - SLVT share
     - 6.35%
     - 4.64%
   * - setup at SS, ``func``
     - +10.30 ps
     - +9.47 ps
   * - hold at SS, ``func``
     - +7.94 ps
     - +8.22 ps
   * - setup at FF, ``func``
     - +224.29 ps
     - +204.56 ps
   * - hold at FF, ``func``
     - -29.96 ps
     - -12.11 ps

The frozen clock-tree database misses hold at FF by up to 30 ps on
placement parasitics. The swap only slowed those paths, and every endpoint
below the margin kept at least its frozen slack.

Faults found on the way
-----------------------

- **Estimated parasitics dropped.** The timer drops a net's estimated
  parasitics when a cell on it is replaced (1,213 unannotated drivers before
  2,000 swaps, 3,235 after), which made the swapped paths fast and showed
  hold failures with no swapped cell behind them. Read parasitics are kept,
  so the estimate is now written to a SPEF and read back. The closed
  database's extraction is read the same way.
- **Rounding.** A pre-existing slew of 810.09 ps read 810.10 ps after the
  swap, which the electrical report rounds to 0.01 ps. Changes within
  0.1 ps of the frozen value now count as none.
- **Slew through unswapped cells.** A slower edge passes through the cells
  after a swapped one, so electrical suspects now reach four levels of
  drivers back.
- **Names.** The database stores register names with escaped brackets
  (``u_stats.g_slice\[2\].chunk_word\[78\]$_DFF_P_``) and the timer without.
  Suspects found through the database were never matched with the swap
  list, so the ``func`` check at FF stopped on 19 hold failures of up to
  0.22 ps with "no swapped cell behind them", for example::

      -3.33 ps frozen, -3.55 ps swapped   u_stats.write_word[334]$_DFF_P_/D (launch clock net 7.46 to 7.30 fF, launch QN net 2.50 to 2.46 fF)

  The launch register's leaf net and its output net had lost load to
  swapped RVT pins, so it launched 0.2 ps sooner. Nets are now walked in
  the timer's names, and the hold suspects include the side loads of the
  path's nets. The write step looks cells up through the timer too.
- **Steps below 45 ps.** A first trial with a goal of 100% reached 88.9% at
  the step of 45 ps. The steps of 35 and 25 ps swapped back more cells than
  they took (88.92% and 88.53%), and the step of 18 ps did not settle in 20
  rounds. The steps now end at 35 ps.

Ninth routing run's closed database
-----------------------------------

The first attempt (commit b1f55ff) stopped in its swap session at the
step of 300 ps with "1 failures with no swapped cell behind them"
(``u_stats.g_slice[2].chunk_word[126]``, +4.51 ps). A diagnosis session
outside the repository timed that endpoint on the frozen database and after
the same step, full clock expanded:

.. list-table::
   :header-rows: 1

   * - Point of the path
     - Frozen
     - After the 300 ps step
   * - ``_091731_/Y`` (``MAJx2``, 7th of 13 in the carry chain), slew
     - 24.09 ps
     - 24.59 ps
   * - data arrival at ``chunk_word[126]/D``
     - 1387.47 ps
     - 1388.75 ps
   * - capture clock at ``chunk_word[126]/CLK``
     - 1428.62 ps
     - 1428.57 ps
   * - slack
     - +5.80 ps
     - +4.44 ps

The endpoint is over the 5 ps margin on the frozen database, so the
failure is the swap's. The path's cells, the loads of its nets and its
input slews were unchanged up to ``_091731_``, whose output slew still rose:
the timer gives an output the worst slew over all its input arcs, and a
side input of the cell had become slower. The ECO's suspects held the
path's cells, its nets' loads and the capture clock net's registers, but no
side input. The swap list took them back (12 cells) and the endpoint stayed
at +4.51 ps, with nothing left to suspect.

Fix (commit eeadd10): when a setup failure's path holds no swapped cell,
the cones of its cells' side inputs are searched three nets deep. A first
version searched them for every failure; it swapped back 4,000 to 6,000
cells a step (5,066 at the step of 110 ps, for 2,301 taken) and reached
only 69.36% RVT, so it was stopped and changed to search them only for
failures that have no other suspect.

``make eco-apply eco-gds eco-vt`` on the ninth run's closed database
(commit eeadd10 sources, 4 threads, 11 minutes) swapped 17,064 cells. The
swap session's steps (``func``, SS, flow's extraction)::

    frozen   func   slow   setup     4.52 ps  hold    13.87 ps  RVT  65.89%  LVT  26.72%  SLVT   7.39%
    300 ps   func   slow   setup     4.52 ps  hold    20.70 ps  RVT  77.37%  LVT  16.19%  SLVT   6.44%
    150 ps   func   slow   setup     4.47 ps  hold    22.52 ps  RVT  83.62%  LVT  10.85%  SLVT   5.53%
    80 ps    func   slow   setup     4.52 ps  hold    22.48 ps  RVT  85.37%  LVT   9.45%  SLVT   5.17%
    35 ps    func   slow   setup     4.52 ps  hold    22.54 ps  RVT  81.94%  LVT  12.45%  SLVT   5.61%

The step of 300 ps needed two mending rounds (12, then 323 cells back; the
second round is the side-input search). All four check sessions passed in
the first round with nothing swapped back::

    frozen   func   fast   setup   299.75 ps  hold     6.27 ps
    swapped  func   fast   setup   274.83 ps  hold     7.94 ps
    frozen   shift  slow   setup   412.20 ps  hold    16.21 ps
    swapped  shift  slow   setup   332.09 ps  hold    23.33 ps

The Vt script read RVT 81.94% (at least 35%) and SLVT 5.61% (at most 25%).
The ECO's record run on commit eeadd10, in a checkout of its own
(``signoff run signoff/alf_est_eco.toml --record -j 6``,
``build/signoff_erec10``, 38 min), ended::

    PASS  frozen       24 of 24 items passed, 258 s
    PASS  electrical   13 of 13 items passed, 622 s
    PASS  slack        36 of 36 items passed, 627 s
    PASS  clocks       16 of 16 items passed, 1554 s
    SIGNOFF PASS alf_est_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, record runs)
     - Closed database (b1f55ff)
     - After the ECO (eeadd10)
   * - setup at SS (ps)
     - +4.5
     - +4.5
   * - hold at FF (ps)
     - +6.3
     - +7.9
   * - worst data slew at SS (ps, limit 320)
     - 273.5 (``_093599_/A``)
     - 311.3 (``_099937_/B``)
   * - leakage at TT, workload (mW)
     - 1.354
     - 1.301
   * - total power at TT, workload (mW)
     - 68.52
     - 68.35
   * - static IR drop, VDD
     - 1.02%
     - 1.01%
   * - port registers from their clock's mean (ps)
     - 13.7
     - 13.8
   * - clock-pin slew at TT (ps, limit 60)
     - 45.5
     - 45.5

Leakage falls by 3.9%. As on the eighth run's database, the swap weakens
drivers and the worst SS slew comes within 9 ps of the limit, which only the
sign-off guards.

Eighth routing run's closed database
------------------------------------

``make eco-apply eco-gds eco-vt`` on the eighth run's closed database
(commit 181bd63, 4 threads) swapped 17,552 cells. The swap session's steps
(``func``, SS, flow's extraction)::

    frozen   func   slow   setup    18.34 ps  hold    20.45 ps  RVT  66.07%  LVT  26.56%  SLVT   7.36%
    300 ps   func   slow   setup    17.41 ps  hold    22.89 ps  RVT  78.52%  LVT  15.15%  SLVT   6.33%
    150 ps   func   slow   setup    17.82 ps  hold    24.86 ps  RVT  84.61%  LVT   9.95%  SLVT   5.45%
    80 ps    func   slow   setup     5.77 ps  hold    24.86 ps  RVT  86.52%  LVT   8.41%  SLVT   5.07%
    35 ps    func   slow   setup     5.87 ps  hold    20.45 ps  RVT  82.97%  LVT  11.59%  SLVT   5.45%

As on the seventh run's database, the steps below 80 ps lost 3.6 points of
RVT to their mending. All four check sessions passed in the first round
with nothing swapped back, and the Vt script read RVT 82.97% (at least 35%)
and SLVT 5.45% (at most 25%). The ECO's release run (``signoff run
signoff/alf_est_eco.toml --release``, ``build/signoff_erel8``) passed::

    PASS  frozen       24 of 24 items passed, 426 s
    PASS  electrical   13 of 13 items passed, 1764 s
    PASS  slack        36 of 36 items passed, 1769 s
    SIGNOFF PASS alf_est_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup is +5.9 ps at SS and hold +9.5 ps at FF. The swap weakened drivers, so
the worst data slew at SS rose from 271.8 to 313.8 ps (``_114984_/B``), 6 ps
under the limit: the ECO's checks time setup and hold but not slew, and the
sign-off alone guards it.

.. list-table::
   :header-rows: 1

   * - TT, workload
     - Closed database (``signoff/alf_est.toml``, release run)
     - After the ECO (``signoff/alf_est_eco.toml``, release run)
   * - leakage power (mW)
     - 1.345
     - 1.289
   * - total power (mW)
     - 66.88
     - 66.71

Both runs are on commit 181bd63. Leakage falls by 4.2%, as in the seventh
run.

Seventh routing run's closed database
-------------------------------------

With the goal taken above the floor (every slack step, commit 2ff1b8a on),
``make eco-apply eco-gds eco-vt`` on the seventh run's closed database
(commit 2b0aaa7, 4 threads) swapped 17,491 cells. The swap session's steps
(``func``, SS, flow's extraction)::

    frozen   func   slow   setup    18.24 ps  hold    17.78 ps  RVT  66.05%  LVT  26.58%  SLVT   7.37%
    300 ps   func   slow   setup    17.31 ps  hold    21.92 ps  RVT  78.44%  LVT  15.22%  SLVT   6.35%
    150 ps   func   slow   setup    16.86 ps  hold    25.32 ps  RVT  84.52%  LVT  10.02%  SLVT   5.46%
    80 ps    func   slow   setup     7.31 ps  hold    25.32 ps  RVT  86.51%  LVT   8.44%  SLVT   5.05%
    35 ps    func   slow   setup     5.22 ps  hold    21.51 ps  RVT  82.91%  LVT  11.65%  SLVT   5.44%

The steps below 80 ps lost 3.6 points: their mending swaps back every
swapped cell on a path under the margin, cells of earlier steps too. That
is a weakness of the step order, not fixed here. All four check sessions
then passed in the first round with nothing swapped back, and the Vt script
read RVT 82.91% (at least 35%) and SLVT 5.44% (at most 25%). The ECO's
record run (``signoff run signoff/alf_est_eco.toml --record``) passed
``frozen`` (24 of 24 items) and ``slack`` (setup +5.2 ps at SS, hold +5.5 ps
at FF), and failed only ``electrical``, on the closed database's 20 slew
pins. A trial of the same swap on the sixth run's closed database, before,
reached 82.36% and passed its four checks.

.. list-table::
   :header-rows: 1

   * - TT, workload
     - Closed database (``signoff/alf_est.toml``, release run)
     - After the ECO (``signoff/alf_est_eco.toml``, record run)
   * - leakage power (mW)
     - 1.345
     - 1.289
   * - total power (mW)
     - 66.88
     - 66.71

Leakage falls by 4.2% only: the sign-off's leakage at TT includes the
SRAMs, and most standard cells were RVT before the swap.

Sixth run, before the goal was raised
-------------------------------------

Not run
-------

- (Sixth run's database) the ECO's own sign-off run, so the
  sign-off's extraction, TT corner and power figures were not in. The GDS
  step ran in 13 s and wrote a GDS of 147,760,736 bytes, the size of the
  closed database's own. The TT leakage and total power of the two configurations
  therefore stay empty:

.. list-table::
   :header-rows: 1

   * - TT, workload
     - Closed database (``signoff/alf_est.toml``)
     - After the ECO (``signoff/alf_est_eco.toml``)
   * - leakage power (mW)
     - not yet run
     - not yet run
   * - total power (mW)
     - not yet run
     - not yet run

- The ECO times SS and FF only. TT is left to the sign-off run.

The frozen check alone on the closed database's ECO
(``signoff run signoff/alf_est_eco.toml --only frozen``) stops with an
error, because a database with no cell swapped is the start itself::

    ERROR frozen       0 of 1 items passed, 9 s
            error run: frozen.start is the final layout itself

So ``make eco`` will fail its sign-off for as long as the floor is met
without a swap, until the goal is raised or the ECO's configuration is
dropped for this database.
