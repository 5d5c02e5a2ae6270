Threshold-voltage ECO
=====================

The ECO (``make eco``, scripts in ``eco/``) has not yet run on the closed
database. The closed, routed database of the current flow run did not exist
while it was written, so every figure below comes from the development run
(``make eco-dev``) on a copy of that run's clock-tree database
(``4_cts.odb`` with its SDC), timed with parasitics estimated from the
placement. None of these figures is a sign-off figure.

Shares before any swap
----------------------

On the clock-tree database RVT is already 66.7% of the standard cells, far
over the 35% floor, and SLVT is 6.4% (first line of the swap session's
report)::

    frozen   func   slow   setup    10.30 ps  hold     7.94 ps  RVT  66.65%  LVT  27.00%  SLVT   6.35%

Synthesis maps most logic to RVT (69.2% at the floorplan), and the flops,
clock buffers, ties and taps take LVT as the first flavour named. With the
committed goal of 36%, the ECO therefore swaps no cell on this database.
Unless the later stages move some 32,000 cells off RVT, the same holds for
the closed database, the ECO's database equals the closed one, and the TT
leakage is unchanged. Whether to swap further than the floor, for leakage
alone, is not decided here.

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

.. list-table::
   :header-rows: 1

   * - Clock-tree database, placement parasitics
     - Frozen
     - Swapped (goal 85%)
   * - RVT share
     - 66.65%
     - 85.00%
   * - LVT share
     - 27.00%
     - 10.36%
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
     - -12.11 ps (before its mend)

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

Not run
-------

- The check sessions of ``func`` at FF and of ``shift`` at both corners with
  the corrected scripts, the write step, the Vt script on both development
  databases and the frozen check (``signoff run signoff/alf_est_eco.toml
  --only frozen -D eco=build/eco_dev -D start=4_cts``). The flow's detailed
  routers held about 40 GB of the machine's 47 from 16:06 on, and these
  sessions wait for 14 GB.
- The ECO on the closed database (``make eco``), its GDS step and its own
  sign-off run. The TT leakage and total power of the two configurations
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
