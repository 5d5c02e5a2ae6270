# alf_est

`alf_est` is the VVC adaptive loop filter estimator of one encoder core, hardened as one flat macro on ASAP7 for 1.0 GHz. Each 4x4 luma block enters on the west edge as twelve 128-bit beats, leaves on the east edge exactly 8 cycles after each beat with its ALF class and transpose index on the last beat, and adds its 7x7-diamond autocorrelation and cross-correlation statistics into per-class accumulators held in eight SRAMs. At the end of a picture the solver merges classes, factors each group's 12x12 system by LDL^T in 32-bit fixed point and publishes a filter set that the host reads through a four-phase register port on its own clock.

![Routed layout](runs/twelfth_routing_eco3_final.png)

The final database of the twelfth routing run (`runs/twelfth_routing.rst`, ECO stage's third round): the eight statistics SRAMs along the south edge in four facing pairs, the solver's SRAM on the north edge, and the cells over the rest of the core.

**Status: signed off at commit 4712bf8** (RTL of commit 3547bdf: the activity index, `CORE_RESET` at the end of a configuration reset, and a cancelled clip trial that was kept, each with a test that fails on the RTL before it). `make signoff SIGNOFF_ARGS='--record -j 4'` from a clean clone of commit 4712bf8, with the stages up to the ECO stage's second round kept from earlier sessions by their keys, ran the third round and every check on its database and passed: the block's sign-off run `SIGNOFF PASS alf_est: 27 passed`, the Vt ECO's `SIGNOFF PASS alf_est_eco: 28 passed`, every own check, and the hand-off views of the Vt ECO's database with their checks (27 ports and 393 bits in every view; all 393 signal pins of the block's own LEF have access points on and half a pitch off the tracks). These databases are release 1.2: the block's release run `SIGNOFF PASS alf_est: 29 passed` (commit 3045ed9) and the Vt ECO's `SIGNOFF PASS alf_est_eco: 30 passed` (commit b062f5d), each with the locked limits unchanged and every figure within its tolerance of the record runs'.

- Twelfth routing run (`runs/twelfth_routing.rst`): the first layout of the present RTL. The ECO stage's first round routed the block with 0 violations but lost setup and slew on wire buffers whose nets the global router took round the statistics SRAM row; the second round (commit 28f855d) splits such detoured nets before its route and routed with 0 violations in 4 h 34 min; its database failed the sign-off's clock-pin slew bar at TT on one pin (65.4 ps, bar 60), which the flow's slow and fast corners do not time. The third round (commits ed42eeb, 4712bf8) times the typical corner, puts one BUFx4 before that pin and routes the two changed nets alone with every other wire held (6.5 min, 0 violations). On its database: setup +11.6 ps at SS, hold +6.5 ps at FF, clock-pin slew 46.4 ps at TT, port registers within 13.5 ps, worst data slew 290.5 ps, IR drop 1.24%, 69.14 mW; after the Vt ECO (17,391 cells to RVT, 81.95%) setup +5.1 ps and hold +6.3 ps. Own checks: register skew 41.1 ps at SS and 47.0 ps at FF (limit 52), scan shift through all 16 chains, four-state on RTL and netlist, utilization 56.94%, SLVT 7.53%.
- Release 1.1 (commit 181bd63, eighth routing run) was the release before, of the RTL before commit 3547bdf: `SIGNOFF PASS alf_est: 29 passed` and `SIGNOFF PASS alf_est_eco: 30 passed` in its release runs; the own clock-skew check failed on it (144.9 ps at SS against 52 ps).
- The ECO stage (`runs/tenth_routing.rst`, `runs/eleventh_routing.rst`, `runs/twelfth_routing.rst`): each round repairs on the extraction of its input route; the first two balance the clock groups, give wires over 150 um repeaters, repair slew, setup and hold to their margins and route the whole block again; the third routes only its changed nets. A cold `make signoff` takes about 16 hours here (estimated from the twelfth run: 5 h 5 min to the end of the flow's detailed route, 3 h 56 min for the first ECO round, about 4 h 45 min for the second, 13 min for the third, and about 2 h 30 min for the finishing stages and checks), more than a session, so it rests on the build folder surviving from one session to the next.

## Targets and results

Figures of the present RTL come from its bench, coverage and mutation runs and from `make signoff SIGNOFF_ARGS='--record -j 4'` on the twelfth run's third-round database (commit 4712bf8: the block's and the Vt ECO's record runs `SIGNOFF PASS`, the own checks passing; the release runs of release 1.2 on commits 3045ed9 and b062f5d read the same figures; `runs/twelfth_routing.rst`), named "twelfth" below. The other layout figures are of the RTL before commit 3547bdf: figures of the ninth routing run come from its record runs (block: commit b1f55ff, `runs/ninth_routing.rst`; Vt ECO: commit eeadd10, `runs/vt_eco.rst`) and its own checks; figures of release 1.1 from the release runs on commit 181bd63 (`runs/eighth_routing.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at sign-off, routed database, extracted, both modes | setup and hold met at SS, TT and FF | twelfth: setup +11.6 ps at SS, hold +6.5 ps at FF (+8.0 ps at SS, +9.7 ps at TT); its Vt ECO setup +5.1 ps, hold +6.3 ps. Ninth: setup +4.5 ps at SS, hold +6.3 ps at FF (a forward-path register pair); after the Vt ECO setup +4.5 ps, hold +7.9 ps. Release 1.1: setup +18.3 ps, hold +8.9 ps (an SRAM input), +15.1 ps at TT | twelfth record runs on 4712bf8; record runs b1f55ff and eeadd10; release runs 181bd63 |
| Clocks at sign-off | port registers within 50 ps of their clock's mean, clock-pin slew at most 60 ps at TT | twelfth: 13.5 ps (12.5 ps for `core_clk`); 46.4 ps (46.1 ps after the Vt ECO); on the second round's database one pin was at 65.4 ps and failed. Ninth: 13.7 ps, 45.5 ps (13.8 ps and 45.5 ps after the Vt ECO). Release 1.1: 48.2 ps, 46.1 ps | twelfth record runs on 4712bf8; record runs b1f55ff and eeadd10; release run 181bd63 |
| Data slew and capacitance, all corners | at most 320 ps | twelfth: worst 290.5 ps at SS, 265.5 ps at TT, no pin over; 316.2 ps at SS after the Vt ECO. Ninth: worst 273.5 ps at SS, 311.3 ps after the Vt ECO; no pin over. Release 1.1: 271.8 ps at SS, 257.5 at TT, 255.8 at FF | twelfth record runs on 4712bf8; record runs b1f55ff and eeadd10; release run 181bd63 |
| Clock skew over the registers of `core_clk` (own check) | 52 ps (a tenth of the period less the uncertainties and the hold margin) | twelfth: 41.1 ps at SS, 47.0 ps at FF (37.6 ps at SS before the third round). Ninth: 38.4 ps at SS, 38.0 ps at FF. Release 1.1: 144.9 ps and 81.4 ps (fails) | `make signoff` on 4712bf8 (twelfth); `make clocks-final`, ninth and eighth routing runs |
| Detailed routing violations | 0 | 0 after the ECO stage (twelfth: second round's route of the whole block 4 h 34 min, third round's route of its two nets 55 s in the router; ninth: 1 h 59 min); the `routing` check passes | twelfth record runs on 4712bf8; ninth routing run, record run b1f55ff |
| Function of the routed netlist | equal to the synthesised netlist and the RTL, bench passes | twelfth: `equiv`, `rtl` and `gatesim` pass on the block and on its Vt ECO (on the second round's database `rtl` failed once inside `make signoff` and passed run alone). Ninth: `equiv`, `rtl` and `gatesim` pass on both databases | twelfth record runs on 4712bf8; record runs b1f55ff and eeadd10; release runs 181bd63 |
| Throughput within a picture (`bench_throughput_msps`) | at least 199.07 Msample/s | 200.0 (present RTL and ninth run) | CI run on commit 060c20b; record run b1f55ff |
| Longest input hold at a picture end (`bench_picture_gap_cycles`) | at most 194,000 cycles | present RTL: 119,132; ninth run: 120,424 | CI run on commit 060c20b; record run b1f55ff |
| Solver cycles, worst picture of the bench | at most 150,000 | present RTL: 116,252 (`bench_solve_cycles`); ninth run: 117,544 | CI run on commit 060c20b; record run b1f55ff |
| Standard cells | about 96,500 (LANES 18 synthesis; first estimate 51,000) | twelfth: 95,084 at synthesis (sign-off's count), 106,612 logic cells routed (own count). Ninth: 95,155 and 106,339 | twelfth record runs on 4712bf8; record run b1f55ff, `make utilization-final` |
| Utilization | 54% at the floorplan | twelfth: 56.94% routed; ninth: 56.69% (own check) | `make signoff` on 4712bf8 (twelfth); `make utilization-final`, ninth routing run |
| Aspect ratio, long side west to east | about 1.6:1 | 1.60 | `runs/third_placement.rst` |
| SLVT share of cells | at most 25% | twelfth: 7.53% closed, 5.77% after the Vt ECO; ninth: 7.39% and 5.61% | `make signoff` on 4712bf8 (twelfth); `make vt-final`, `make eco`, ninth routing run |
| RVT share of cells after the Vt ECO | at least 35% | twelfth: 81.95% (65.6% before); ninth: 81.94% (65.89% before); release 1.1: 82.97% | `make signoff` on 4712bf8 (twelfth); `make eco`, `runs/vt_eco.rst` |
| Scan chains | 16 of near equal length | twelfth: 1,116 to 1,117 flops a chain and the lockup latch (17,869 flops); ninth: 1,115 to 1,117 (17,867); the shift simulation passes on both routed netlists | `make signoff` on 4712bf8 (twelfth); `make scan-shift`, ninth routing run |
| Line and branch coverage of the RTL by the bench | 90% each | present RTL and bench: 99.57% and 98.77% with the unit bench, 99.5% and 98.6% by the twelve runs alone (99.06% and 98.50% with the eleven runs before `zero_energy`). Ninth run: 99.44% and 98.59% | `--only lock,design,bench,coverage,mutants` on commits 4bb5d1e and ae148ba; record run b1f55ff |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 on the present RTL and bench and on the ninth run's; survivors `alf_solver_pic` '!drop_start' and the `alf_solver` result-address load condition. Two one-line faults outside the draw, each caught by its own test, are kept in the fault probe (`make bench-faults`) | `--only lock,design,bench,coverage,mutants` on commits 4bb5d1e and ae148ba; record run b1f55ff; CI on 4bb5d1e |
| Four-state check, no control output unknown after reset | none unknown | passes on the RTL and on the routed netlist (twelfth and ninth) | `make signoff` on 4712bf8 (twelfth); `make xcheck`, `make xcheck-netlist`, ninth routing run |
| Static IR drop per rail | at most 3% | twelfth: 1.24% on VDD, 1.24% on VSS (1.24% after the Vt ECO). Ninth: 1.02% on VDD, 1.01% after the Vt ECO. Release 1.1: 0.97% on VDD, 0.82% on VSS; fed at the M9 supply pins | twelfth record runs on 4712bf8; record runs b1f55ff and eeadd10; release run 181bd63 |
| Power at TT in the workload | recorded | twelfth: 69.14 mW (leakage 1.355 mW, clock 9.13 mW) closed, 68.98 mW (leakage 1.300 mW) after the Vt ECO. Ninth: 68.52 mW (leakage 1.354 mW, clock 8.50 mW) closed, 68.35 mW (leakage 1.301 mW) after the Vt ECO. Release 1.1: 66.88 and 66.71 mW. Estimates, from typical-only SRAM views | twelfth record runs on 4712bf8; record runs b1f55ff and eeadd10; release runs 181bd63 |
| DRC, LVS | no class of error beyond a stock block's | twelfth: pass on both (the deck on 105 of 522 windows). Ninth and release 1.1: pass on both (release 1.1: the deck on 105 of 522 windows; LVS traces metal to the cells' pins) | twelfth record runs on 4712bf8; record run b1f55ff, release run 181bd63 |
| Hand-off views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS | twelfth: built from the Vt ECO's database (`build/views`, 17 min); the port check passes (27 ports, 393 bits) and fails on a LEF without `reg_ack`; the pin access check passes on the block's own LEF (393 of 393 signal pins on and half a pitch off the tracks) and fails on its whole-outline copy with DRT-0073. Release 1.1's views predate the pin access check | `make signoff` on 4712bf8 (`make views`), `make views-check-selftest` and `make views-access-selftest` after it; eighth routing run |

## What is closed and what is open

Closed on the twelfth run's third-round database (present RTL): every check of the sign-off on the block and on its Vt ECO (`SIGNOFF PASS` in both record runs of `make signoff` on commit 4712bf8), among them setup and hold in both modes at every corner, data slew, every clock item, routing, DRC, LVS, equivalence, the register comparison with the RTL, the gate-level bench and IR drop; and the own checks of clock skew, scan shift, four-state, utilization and the Vt shares. `signoff/pending` is empty.

Open:

- A cold `make signoff` from an empty build folder has not run to its end with the present flow: it takes about 16 hours here, longer than a working session, and the signed-off run kept every stage up to the ECO stage's second round from earlier sessions by their keys (`runs/clean_rebuild.rst`, `runs/twelfth_routing.rst`). The first two ECO rounds each route the whole block (3 h 40 min and 4 h 34 min in the twelfth run); whether the held route of the third round can serve them too was not tried.
- Margins under the flow's own: hold at FF +6.5 ps (the flow's 10 ps hold margin), setup +5.1 ps after the Vt ECO, and after the Vt ECO the worst data slew at SS is 316.2 ps against 320, since the ECO's own checks time setup and hold, not slew.
- The detour split runs only in the ECO stage's second round, so that the first round's route of the present RTL was kept (`runs/twelfth_routing.rst`, Next). Keeping the untouched wires as regular wiring in a round's route (`FLOW_ECO_KEEP_WIRES=1`) was no faster and is tested only on the small design (`make eco-route-probe`).
- `rtl` failed once on the twelfth run's second-round database inside `make signoff` (2,689 registers paired with partners whose next states differ) and passed on the same database run alone; the cause was not found. It passed inside `make signoff` on the third round's database. `make rtl-stand-in` stays as the first diagnosis if it fails again (`runs/twelfth_routing.rst`, Register comparison with the RTL).
- The clock balance moves the registers' arrival later (478.3 ps mean at SS) and leaves the SRAMs' clock pins where they are, which takes time from register-to-SRAM paths (`runs/twelfth_routing.rst`, Next).
- The sign-off's gate-level bench ran the eleven runs before `zero_energy` on the signed-off netlist; `zero_energy` and the bench at 23 lanes have run on the RTL alone (`doc/verification.rst`, Bench at 23 lanes, Limits). The RTL is unchanged.
- Two mutant survivors in the solver have no test that the mutation check counts (`doc/verification.rst`). The bench allows a result read of 64 `cfg_clk` cycles and a flag of 20 against the documented 8 and 6, and the `trial_cancel` run rests on orders of events that the specification does not bound (`doc/verification.rst`).

Release 1.0 (commit 2b0aaa7, seventh routing run) was not signed off.

## RTL freeze

The RTL is frozen from commit 6087d0c (the carry-select row add of the statistics unit). The floorplan fixes the outline at 54% starting utilization:

| Outline | Width (um) | Height (um) |
|---|---|---|
| Die | 284.256 | 179.280 |
| Core | 279.936 | 174.960 |

A later RTL change needs a reason from a report, a review or a failing test. Commit 8a48dca lets the core synchronize the configuration reset pin itself and read the configuration domain's handshake levels as idle while it is asserted, because the four-state check failed when the core left reset first at power-up (`runs/power_up_reset.rst`). Commit 06e7742 built each 16-bit chunk of the statistics adder from 4-bit carry-select blocks, because the routed design of the third routing run missed setup by 108 ps on the chunks' ripple chains; it came out worse at placement and was taken back in commit e244527 (`runs/adder_blocks.rst`). Commit 6bcfeda splits the statistics row add into a chunk-sum cycle and a carry cycle, because global routing of the fifth routing run left the row add of statistics slice 2 5.7 ps short at SS with 912 ps of logic in 30 cells (`runs/fifth_routing.rst`); the read, write and step schedule is unchanged. Commit 3547bdf forms the activity index as `(sumV + sumH) >> 8`, as H.266 clause 8.8.5.3 gives at 10 bits, loads `CORE_RESET` from a pending core reset during a configuration reset, and lets only the picture that took the active clip trial judge it, because a test of each fails on the RTL before it (`doc/verification.rst`). The flow takes the frozen outline as given instead of sizing it again from the netlist. The Vt ECO leaves the RTL and the flow as they are and works on a copy of the closed database (`make eco`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench, the solver's unit testbench, and the simulation models of the SRAMs and the clock gate cell |
| `model/` | bit-exact Python model and the generator of the testbench's cases |
| `tests/cases/` | the cases, generated by `model/gen_cases.py` |
| `tests/eco_route/`, `tests/views_access/` | probes on the platform's small design: the ECO route, and the pin access of the abstract |
| `tests/faults/` | one-line RTL faults that the fault probe must see caught by the bench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `eco/` | the Vt ECO on the closed database: swap, check and write sessions and their make rules |
| `scripts/` | the project's own checks: constraints, floorplan and chains, clock skew, utilization, Vt mix, scan shift and the four-state simulation; the bench at 23 lanes and the fault probe; pin access of the LEF abstract; a map of the router's violations |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (version 1.6), which is the sign-off of this block, and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3. Only `SIGNOFF PASS` from `signoff` means signed off. Where `signoff` itself is wrong, the item stays open in `signoff/pending` with a reason that starts with 'tool:' and a smallest own check stands in; no such row is open. The block is one flat level, so no script for timing across a hierarchy is needed.

## Testing

The test command, which CI runs on every landing:

    bash .ci/run

It checks the model and that the cases are up to date, runs the flow stage keys' self-test and the self-test of the netlist comparison behind `make rtl-stand-in`, runs the ECO route probe (`make eco-route-probe`, about 7 minutes on the platform's small design: the route that keeps the wires, and the held route, which must also fail when two held wires are swapped) and the abstract's pin access probe (`make views-access-probe`, about a minute), runs the bench with `alf_est` at 23 lanes, the architecture's other setting (`make bench-lanes`, about 40 s), and the fault probe, which requires each one-line fault of `tests/faults/faults.json` to fail its runs (`make bench-faults`, about 75 s), runs `signoff run signoff/alf_est.toml --only lock,design,bench,coverage,mutants`, and runs the flow through global placement and chain stitching with the project's constraint, floorplan and chain checks and `signoff run --early` on the placed database. The flow of CI (`make ci-flow`) runs in `build/flow_ci`, apart from the real flow, and its global placement is neither timing-driven nor routability-driven, because its checks judge the constraints, floorplan, pins, chains and taps and not the timing. Its four checks run side by side. `make place` and `make signoff` keep the settings of `flow/config.mk`. CI passed all four steps in a clean clone with an empty HOME on 15 cores in 18.5 minutes on commit 64668f4, with synthesis taking 7.8 minutes, the floorplan 2.0, placement to the stitched chains 4.8 and the four checks 3.9 (`runs/ci_time.rst`), in 7 min 14 s on commit 84b6a8b on a faster machine of the same kind, in about 8 minutes on commit e899ee8 with a detailed route running beside it, in 14.5 minutes on commit 181bd63 beside two sign-off runs, in 9.4 minutes on commit ebfbe5d beside one, in 8.0 minutes on commit b1f55ff beside one, in 10.4 minutes (622 s) on commit e4fe587 on a new, slower machine of the same kind beside the flow's placement at 8 threads, and in 9.9 minutes (595 s, five steps and the ECO route probe) on commit 10a8cf9, beside the ECO stage's detailed route for its first 6 minutes, in 17.2 minutes (seven steps) on commit 060c20b beside the flow's global routing and the start of its detailed routing, in 16.0 minutes (seven steps) on commit f650f16 beside single-thread timing sessions, in 15.1 minutes (908 s, seven steps) on commit 28f855d beside the ECO stage's second-round repair, in 16.4 minutes (986 s, eight steps) on commit da49323 with the machine otherwise idle, and in 23.4 minutes (1,405 s, eight steps, the ECO route probe now with the held route) on commit f5ae5da beside the sign-off checks of `make signoff`, and in 9.0 minutes (537 s, ten steps, now with the bench at 23 lanes and the fault probe) on commit 31b701a with the machine otherwise idle. Before the split it took 51 minutes on commit 8a61694, 27 of them in the placer's timing-driven resizing.

`make signoff` runs the flow from a clean checkout to the GDS, including the ECO stage's three rounds on the routed database, then the whole `signoff run` and the project's own checks on the final database and netlist. First, `make flow-restore` compares each stage's key (the content of its repository inputs, the flow settings and thread counts, the tool versions and the platform flow's files, `scripts/flow_stages.py`) with the key kept in the build folder: stages with unchanged keys are kept and their files' dates moved past the checkout's, in their old order; the first changed stage and all later ones are removed and built again. The ECO stage keys its rounds by the content of their sources and settings, and starts again when the detailed route changes. Thread counts are pinned (8 up to global routing, 14 from detailed routing on), since a run repeats exactly only at the same count. The checks then run in three groups side by side: the block's `signoff run`; the Vt ECO on a copy of the closed database with its own sign-off run (`make eco`), then the hand-off views of the ECO's database with their port check (`make views`); and the own checks, the four-state check on RTL and netlist (`make xcheck`, `make xcheck-netlist`), the scan shift through all chains (`make scan-shift`), clock skew and insertion at both corners, utilization against the frozen outline and the Vt shares. Each check's log, result and minutes go to `build/signoff_logs`, and the target fails if any of them failed. `SIGNOFF_ARGS` passes options such as `--release` or `-j` to both sign-off runs; a release run compares the figures with `runs/signoff.csv`, which the record runs write. Each ECO round extracts its input in a session of its own and repairs on that extraction (`flow/eco.tcl`): a route that meets the sign-off's limits and the own skew limit there is passed on unchanged, else the round balances the clock groups, repairs to its margins and routes the whole block again (`flow/eco_route.tcl`; `FLOW_ECO_KEEP_WIRES=1` keeps the untouched nets' wires instead, which was no faster on this block). The second round repairs what the first round's route left and, before its route, splits nets whose global routes detour far beyond the way from driver to load (`flow/eco_detour.tcl`). The third round times the second round's route at the typical corner, which the flow's corners leave out, and gives register clock pins over the sign-off's 60 ps of slew less a 5 ps margin a clock buffer midway from their leaf driver (`flow/eco3_run.tcl`), then routes the changed nets alone with every other net's wire held as fixed special wiring and given back afterwards, compared shape by shape (`flow/eco_held_route.tcl`, 6.5 minutes in the twelfth run), with a route of the whole block as the fallback when that session fails.

Other targets: `make bench`, `make bench-lanes`, `make bench-faults`, `make mutants`, `make model-test`, `make cases`, `make lint`, `make synth`, `make place`, `make place-timing`, `make flow-cts`, `make flow-grt`, `make flow-route`, `make flow-eco` (the ECO stage's rounds on the routed database, each skipped while its sources and input are those of its last run), `make eco-route-probe`, `make flow-final`, `make rtl-stand-in`, `make rtl-stand-in-selftest`, `make ci-flow`, `make check-clocks`, `make flow-image`, `make views` (the hand-off views of the Vt ECO's database, or of the one given as `VIEWS_ODB`, in `build/views`, with the port check and the pin access check `make views-check`), `make views-check-selftest`, `make views-access` (the pin access check alone, on `VIEWS_ACCESS_LEF`), `make views-access-selftest`, `make views-access-probe` (both on the platform's small design with the block's pin plan, about a minute), `make eco` (the Vt ECO on a copy of the closed database, its Vt checks and its own sign-off run, `signoff/alf_est_eco.toml`) and `make eco-dev` (the same swap and checks on the clock-tree database with placement parasitics).
