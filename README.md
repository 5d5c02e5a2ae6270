# alf_est

`alf_est` is the VVC adaptive loop filter estimator of one encoder core, hardened as one flat macro on ASAP7 for 1.0 GHz. Each 4x4 luma block enters on the west edge as twelve 128-bit beats, leaves on the east edge exactly 8 cycles after each beat with its ALF class and transpose index on the last beat, and adds its 7x7-diamond autocorrelation and cross-correlation statistics into per-class accumulators held in eight SRAMs. At the end of a picture the solver merges classes, factors each group's 12x12 system by LDL^T in 32-bit fixed point and publishes a filter set that the host reads through a four-phase register port on its own clock.

![Routed layout](runs/ninth_routing_routed_small.png)

The routed block of the ninth routing run (`runs/ninth_routing.rst`): the eight statistics SRAMs along the south edge in four facing pairs, the solver's SRAM on the north edge, and the cells over the rest of the core.

**Status: not signed off.** The RTL changed at commit 3547bdf (the activity index, `CORE_RESET` at the end of a configuration reset, and a cancelled clip trial that was kept, each with a test that fails on the RTL before it). The first layout of the present RTL (twelfth routing run, ECO stage's second round) passed every own check and every check of the sign-off but two: one register clock pin at 65.4 ps of slew at TT against the sign-off's 60 ps, and `rtl`, which read the final netlist as different from the RTL there, but passed on the same database run alone afterwards and on every earlier database of the run, while `equiv` proves the final netlist equal to the synthesised one. The ECO stage's third round (commit ed42eeb) buffers that clock pin; its first route, which kept the other wires, did not converge and was stopped, so the round now routes the whole block (commit ae561ed) and has no route yet. Release 1.1 (commit 181bd63, eighth routing run) is the last release, and the ninth routing run the last database that passed both record runs; both are of the RTL before commit 3547bdf. Signing off needs one `make signoff` from a clean checkout with every check passing, and on one database the block's sign-off, the Vt ECO's sign-off and every own check passing together.

- Twelfth routing run (`runs/twelfth_routing.rst`): the first layout of the present RTL, by `make signoff SIGNOFF_ARGS='--record -j 4'` from clean clones with the stages of earlier sessions kept. The ECO stage's first round routed the block with 0 violations but lost setup (-76.3 ps) and slew on wire buffers whose nets the global router took round the statistics SRAM row; the second round (commit 28f855d) splits such detoured nets before its route (143 nets, then 1) and routed with 0 violations in 4 h 34 min. The sign-off run of that database (commit a41936d, `build/signoff_full`) ends `SIGNOFF FAIL alf_est: 25 passed; failed: rtl, clocks`: setup +11.5 ps at SS, hold +6.5 ps at FF, no data slew or capacitance pin over, port registers within 12.5 ps, IR drop 1.24%, 69.14 mW, DRC, LVS, equivalence and the gate-level bench passing; `clocks` fails on `u_stats.g_slice[2].addend_word[7]` (65.4 ps at TT, a BUFx8 leaf 38 um away), and `rtl` as above. The own checks passed on it: register skew 37.6 ps at SS and 47.0 ps at FF, scan shift through all 16 chains, four-state on RTL and netlist, utilization 56.94%, SLVT 7.53%. The Vt ECO on it swapped 17,391 cells to 81.95% RVT, and its sign-off run failed the same two checks; its DRC and the hand-off views were stopped unfinished, so the pin access check has not yet read the block's own LEF.
- Release 1.1: `signoff run signoff/alf_est.toml --release` ends `SIGNOFF PASS alf_est: 29 passed`, and the Vt ECO's release run `SIGNOFF PASS alf_est_eco: 30 passed`; the own clock-skew check failed on it (144.9 ps at SS against 52 ps).
- Ninth routing run (flow of commit 9cfb301): the ECO stage's second round balances the registers' clock groups, and the own skew check passes (38.4 ps at SS, 38.0 ps at FF). Its record run on commit b1f55ff ends `SIGNOFF PASS alf_est: 27 passed` (setup +4.5 ps at SS, hold +6.3 ps at FF). The Vt ECO on it (commit eeadd10, `runs/vt_eco.rst`) swapped 17,064 cells to 81.94% RVT, and its record run ends `SIGNOFF PASS alf_est_eco: 28 passed` (setup +4.5 ps, hold +7.9 ps). Neither configuration's release run was made on this database, and its hand-off views were not built.
- The ECO stage (`runs/tenth_routing.rst`, `runs/eleventh_routing.rst`): each round repairs on the extraction of its input route, balancing the clock groups, giving wires over 150 um repeaters and repairing slew, setup and hold to their margins, then routes the whole block again; a round whose input meets the sign-off's limits and the own skew limit passes it on. Keeping the untouched wires in the round's route was no faster. In the eleventh run the first round's route met slew and hold but read setup 16.2 ps short at SS on its extraction, and the second round's route was stopped at the end of the session. A cold `make signoff` takes about 20 hours here (estimated from the twelfth run: 5 h 5 min to the end of the flow's detailed route, 3 h 56 min for the first ECO round, 4 h 34 min of route in the second, as much for the third round's route of the whole block, and 2 h 15 min for the finishing stages and checks), more than a session, so it rests on the build folder surviving from one session to the next.

## Targets and results

Figures of the present RTL come from its bench, coverage and mutation runs and from `make signoff SIGNOFF_ARGS='--record -j 4'` on the twelfth run's second-round database (commit a41936d: the block's sign-off run `SIGNOFF FAIL` on `clocks` and `rtl`, the Vt ECO's the same, the own checks passing; `runs/twelfth_routing.rst`), named "twelfth" below. The other layout figures are of the RTL before commit 3547bdf: figures of the ninth routing run come from its record runs (block: commit b1f55ff, `runs/ninth_routing.rst`; Vt ECO: commit eeadd10, `runs/vt_eco.rst`) and its own checks; figures of release 1.1 from the release runs on commit 181bd63 (`runs/eighth_routing.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at sign-off, routed database, extracted, both modes | setup and hold met at SS, TT and FF | twelfth: setup +11.5 ps at SS, hold +6.5 ps at FF; its Vt ECO setup +5.1 ps, hold +6.3 ps. Ninth: setup +4.5 ps at SS, hold +6.3 ps at FF (a forward-path register pair); after the Vt ECO setup +4.5 ps, hold +7.9 ps. Release 1.1: setup +18.3 ps, hold +8.9 ps (an SRAM input), +15.1 ps at TT | twelfth sign-off runs on a41936d; record runs b1f55ff and eeadd10; release runs 181bd63 |
| Clocks at sign-off | port registers within 50 ps of their clock's mean, clock-pin slew at most 60 ps at TT | twelfth: 12.5 ps; 65.4 ps at one pin (fails; the ECO stage's third round is to mend it). Ninth: 13.7 ps, 45.5 ps (13.8 ps and 45.5 ps after the Vt ECO). Release 1.1: 48.2 ps, 46.1 ps | record runs b1f55ff and eeadd10; release run 181bd63 |
| Data slew and capacitance, all corners | at most 320 ps | twelfth: worst 290.5 ps at SS, 265.7 ps at TT, no pin over. Ninth: worst 273.5 ps at SS, 311.3 ps after the Vt ECO; no pin over. Release 1.1: 271.8 ps at SS, 257.5 at TT, 255.8 at FF | record runs b1f55ff and eeadd10; release run 181bd63 |
| Clock skew over the registers of `core_clk` (own check) | 52 ps (a tenth of the period less the uncertainties and the hold margin) | twelfth: 37.6 ps at SS, 47.0 ps at FF. Ninth: 38.4 ps at SS, 38.0 ps at FF. Release 1.1: 144.9 ps and 81.4 ps (fails) | `make clocks-final`, ninth and eighth routing runs |
| Detailed routing violations | 0 | 0 after the ECO stage's second round (twelfth: 4 h 34 min; ninth: 1 h 59 min); the `routing` check passes | ninth routing run, record run b1f55ff |
| Function of the routed netlist | equal to the synthesised netlist and the RTL, bench passes | twelfth: `equiv` and `gatesim` pass; `rtl` failed on the final netlist inside `make signoff` and passed on the same database run alone, and on the same logic netlist before the finishing stages. Ninth: `equiv`, `rtl` and `gatesim` pass on both databases | record runs b1f55ff and eeadd10; release runs 181bd63 |
| Throughput within a picture (`bench_throughput_msps`) | at least 199.07 Msample/s | 200.0 (present RTL and ninth run) | CI run on commit 060c20b; record run b1f55ff |
| Longest input hold at a picture end (`bench_picture_gap_cycles`) | at most 194,000 cycles | present RTL: 119,132; ninth run: 120,424 | CI run on commit 060c20b; record run b1f55ff |
| Solver cycles, worst picture of the bench | at most 150,000 | present RTL: 116,252 (`bench_solve_cycles`); ninth run: 117,544 | CI run on commit 060c20b; record run b1f55ff |
| Standard cells | about 96,500 (LANES 18 synthesis; first estimate 51,000) | twelfth: 95,084 at synthesis (sign-off's count), 106,611 logic cells routed (own count). Ninth: 95,155 and 106,339 | record run b1f55ff, `make utilization-final` |
| Utilization | 54% at the floorplan | twelfth: 56.94% routed; ninth: 56.69% (own check) | `make utilization-final`, ninth routing run |
| Aspect ratio, long side west to east | about 1.6:1 | 1.60 | `runs/third_placement.rst` |
| SLVT share of cells | at most 25% | twelfth: 7.53% closed, 5.77% after the Vt ECO; ninth: 7.39% and 5.61% | `make vt-final`, `make eco`, ninth routing run |
| RVT share of cells after the Vt ECO | at least 35% | twelfth: 81.95% (65.6% before); ninth: 81.94% (65.89% before); release 1.1: 82.97% | `make eco`, `runs/vt_eco.rst` |
| Scan chains | 16 of near equal length | twelfth: 1,116 to 1,117 flops a chain and the lockup latch (17,869 flops); ninth: 1,115 to 1,117 (17,867); the shift simulation passes on both routed netlists | `make scan-shift`, ninth routing run |
| Line and branch coverage of the RTL by the bench | 90% each | present RTL: 99.06% and 98.50% with the unit bench, 99.0% and 98.3% by the eleven runs alone. Ninth run: 99.44% and 98.59% | `--only lock,design,bench,coverage,mutants` on commit ae148ba; record run b1f55ff |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 on the present RTL and the ninth run's; survivors `alf_solver_pic` '!drop_start' and the `alf_solver` result-address load condition | `--only lock,design,bench,coverage,mutants` on commit ae148ba; record run b1f55ff |
| Four-state check, no control output unknown after reset | none unknown | passes on the RTL and on the routed netlist (twelfth and ninth) | `make xcheck`, `make xcheck-netlist`, ninth routing run |
| Static IR drop per rail | at most 3% | twelfth: 1.24% on VDD, 1.24% on VSS. Ninth: 1.02% on VDD, 1.01% after the Vt ECO. Release 1.1: 0.97% on VDD, 0.82% on VSS; fed at the M9 supply pins | record runs b1f55ff and eeadd10; release run 181bd63 |
| Power at TT in the workload | recorded | twelfth: 69.14 mW. Ninth: 68.52 mW (leakage 1.354 mW, clock 8.50 mW) closed, 68.35 mW (leakage 1.301 mW) after the Vt ECO. Release 1.1: 66.88 and 66.71 mW. Estimates, from typical-only SRAM views | record runs b1f55ff and eeadd10; release runs 181bd63 |
| DRC, LVS | no class of error beyond a stock block's | twelfth: pass (the block's run). Ninth and release 1.1: pass on both (release 1.1: the deck on 105 of 522 windows; LVS traces metal to the cells' pins) | record run b1f55ff, release run 181bd63 |
| Hand-off views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS | built from release 1.1's Vt ECO database; the port check passes (27 ports, 393 bits) and fails on a LEF without `reg_ack`; that LEF obstructs the whole outline on M1 to M7 and predates the pin access check, which passes on the probe macro's abstract (54 of 54 pins on and off the tracks) and fails on a whole-outline copy of it; not built on the ninth run's | `make views`, `make views-check-selftest`, `make views-access-probe`, eighth routing run |

## What is closed and what is open

Closed on the ninth run's database: every check of the sign-off on the block and on its Vt ECO (`SIGNOFF PASS` in both record runs), among them setup and hold in both modes at every corner, data slew, every clock item, routing, DRC, LVS, equivalence, the gate-level bench and IR drop; and the own checks of clock skew, scan shift, four-state, utilization and the Vt shares. `signoff/pending` is empty.

Open:

- One `make signoff` from a clean checkout has not yet run to its end with every check passing (`runs/clean_rebuild.rst`, `runs/tenth_routing.rst`, `runs/twelfth_routing.rst`). On this machine a cold rebuild takes longer than a working session: detailed routing runs four times (the flow's route and one route of the whole block in each of the ECO stage's three rounds), each 3 h 20 min to 4 h 34 min in the twelfth run. The stage keys let a later `make signoff` from a clean checkout keep every stage that the build folder holds with unchanged inputs, and the ECO stage keeps a round whose input and sources are unchanged. A repair before detailed routing was measured and not taken (hold moves up to 24 ps and slew from 0 to 59 pins between global routing and extraction, `runs/eleventh_routing.rst`); the next step is the setup loss of the ECO round's route (`runs/eleventh_routing.rst`, Next).
- Margins under the flow's own: hold at FF +6.3 ps on the ninth run (the flow's 10 ps hold margin was met on the flow's extraction, +10.7 ps); setup +4.5 ps at SS; after the Vt ECO the worst data slew at SS is 311.3 ps against 320, since the ECO's own checks time setup and hold, not slew.
- The detour split runs only in the ECO stage's second round, so that the first round's route of the present RTL was kept (`runs/twelfth_routing.rst`, Next). The round's route of the whole block is the default; keeping the untouched wires (`FLOW_ECO_KEEP_WIRES=1`) was no faster and is tested only on the small design (`make eco-route-probe`).
- The sign-off of the present RTL. The twelfth run's second-round database fails `clocks` on one register clock pin (65.4 ps at TT, bar 60 ps): the flow times only SS and FF. The ECO stage's third round (commit ed42eeb, `flow/eco3_run.tcl`) times the typical corner and buffers such pins; on its estimates the worst pin reads 46.4 ps after one buffer. Its first route kept every other wire and did not converge (7,702 spacing violations on M1 and M2 after a first iteration of 1 h 21 min; stopped), so the round now routes the whole block as the other rounds do (4 h 34 min in the second round), and a route of the two changed nets alone is the next step (`runs/twelfth_routing.rst`, Next). Then the finishing stages, both sign-off runs, their record and release runs, the own checks and the hand-off views of that database are to run (about 2 h 15 min for the checks), and the pin access check has yet to read the block's own LEF (`runs/views_access.rst`).
- `rtl` failed once on the twelfth run's final database, in the block's and the Vt ECO's sign-off runs of `make signoff` (2,689 registers paired with partners whose next states differ), and passed on the same database when run alone with `--only rtl` afterwards, as on every earlier database of the run; `equiv` proves the final netlist equal to the synthesised one. The verdict did not repeat, so `signoff/pending` holds no row for it; a failure of `rtl` in a later run is to be read with `make rtl-stand-in` (the check on the ECO stage's route before the finishing stages and an own comparison of that route's logic netlist with the final one) before anything else (`runs/twelfth_routing.rst`, Register comparison with the RTL).
- Two mutant survivors in the solver have no test that the mutation check counts (`doc/verification.rst`).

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
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `eco/` | the Vt ECO on the closed database: swap, check and write sessions and their make rules |
| `scripts/` | the project's own checks: constraints, floorplan and chains, clock skew, utilization, Vt mix, scan shift and the four-state simulation; pin access of the LEF abstract; a map of the router's violations |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (version 1.6), which is the sign-off of this block, and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3. Only `SIGNOFF PASS` from `signoff` means signed off. Where `signoff` itself is wrong, the item stays open in `signoff/pending` with a reason that starts with 'tool:' and a smallest own check stands in; no such row is open. The block is one flat level, so no script for timing across a hierarchy is needed.

## Testing

The test command, which CI runs on every landing:

    bash .ci/run

It checks the model and that the cases are up to date, runs the flow stage keys' self-test and the self-test of the netlist comparison behind `make rtl-stand-in`, runs the ECO route probe (`make eco-route-probe`, about 3 minutes on the platform's small design) and the abstract's pin access probe (`make views-access-probe`, about a minute), runs `signoff run signoff/alf_est.toml --only lock,design,bench,coverage,mutants`, and runs the flow through global placement and chain stitching with the project's constraint, floorplan and chain checks and `signoff run --early` on the placed database. The flow of CI (`make ci-flow`) runs in `build/flow_ci`, apart from the real flow, and its global placement is neither timing-driven nor routability-driven, because its checks judge the constraints, floorplan, pins, chains and taps and not the timing. Its four checks run side by side. `make place` and `make signoff` keep the settings of `flow/config.mk`. CI passed all four steps in a clean clone with an empty HOME on 15 cores in 18.5 minutes on commit 64668f4, with synthesis taking 7.8 minutes, the floorplan 2.0, placement to the stitched chains 4.8 and the four checks 3.9 (`runs/ci_time.rst`), in 7 min 14 s on commit 84b6a8b on a faster machine of the same kind, in about 8 minutes on commit e899ee8 with a detailed route running beside it, in 14.5 minutes on commit 181bd63 beside two sign-off runs, in 9.4 minutes on commit ebfbe5d beside one, in 8.0 minutes on commit b1f55ff beside one, in 10.4 minutes (622 s) on commit e4fe587 on a new, slower machine of the same kind beside the flow's placement at 8 threads, and in 9.9 minutes (595 s, five steps and the ECO route probe) on commit 10a8cf9, beside the ECO stage's detailed route for its first 6 minutes, in 17.2 minutes (seven steps) on commit 060c20b beside the flow's global routing and the start of its detailed routing, in 16.0 minutes (seven steps) on commit f650f16 beside single-thread timing sessions, in 15.1 minutes (908 s, seven steps) on commit 28f855d beside the ECO stage's second-round repair, and in 16.4 minutes (986 s, eight steps) on commit da49323 with the machine otherwise idle. Before the split it took 51 minutes on commit 8a61694, 27 of them in the placer's timing-driven resizing.

`make signoff` runs the flow from a clean checkout to the GDS, including the ECO stage's three rounds on the routed database, then the whole `signoff run` and the project's own checks on the final database and netlist. First, `make flow-restore` compares each stage's key (the content of its repository inputs, the flow settings and thread counts, the tool versions and the platform flow's files, `scripts/flow_stages.py`) with the key kept in the build folder: stages with unchanged keys are kept and their files' dates moved past the checkout's, in their old order; the first changed stage and all later ones are removed and built again. The ECO stage keys its rounds by the content of their sources and settings, and starts again when the detailed route changes. Thread counts are pinned (8 up to global routing, 14 from detailed routing on), since a run repeats exactly only at the same count. The checks then run in three groups side by side: the block's `signoff run`; the Vt ECO on a copy of the closed database with its own sign-off run (`make eco`), then the hand-off views of the ECO's database with their port check (`make views`); and the own checks, the four-state check on RTL and netlist (`make xcheck`, `make xcheck-netlist`), the scan shift through all chains (`make scan-shift`), clock skew and insertion at both corners, utilization against the frozen outline and the Vt shares. Each check's log, result and minutes go to `build/signoff_logs`, and the target fails if any of them failed. `SIGNOFF_ARGS` passes options such as `--release` or `-j` to both sign-off runs; a release run compares the figures with `runs/signoff.csv`, which the record runs write. Each ECO round extracts its input in a session of its own and repairs on that extraction (`flow/eco.tcl`): a route that meets the sign-off's limits and the own skew limit there is passed on unchanged, else the round balances the clock groups, repairs to its margins and routes the whole block again (`flow/eco_route.tcl`; `FLOW_ECO_KEEP_WIRES=1` keeps the untouched nets' wires instead, which was no faster on this block). The second round repairs what the first round's route left and, before its route, splits nets whose global routes detour far beyond the way from driver to load (`flow/eco_detour.tcl`). The third round times the second round's route at the typical corner, which the flow's corners leave out, and gives register clock pins over the sign-off's 60 ps of slew less a 5 ps margin a clock buffer midway from their leaf driver, then routes like the other rounds (`flow/eco3_run.tcl`).

Other targets: `make bench`, `make mutants`, `make model-test`, `make cases`, `make lint`, `make synth`, `make place`, `make place-timing`, `make flow-cts`, `make flow-grt`, `make flow-route`, `make flow-eco` (the ECO stage's rounds on the routed database, each skipped while its sources and input are those of its last run), `make eco-route-probe`, `make flow-final`, `make rtl-stand-in`, `make rtl-stand-in-selftest`, `make ci-flow`, `make check-clocks`, `make flow-image`, `make views` (the hand-off views of the Vt ECO's database, or of the one given as `VIEWS_ODB`, in `build/views`, with the port check and the pin access check `make views-check`), `make views-check-selftest`, `make views-access` (the pin access check alone, on `VIEWS_ACCESS_LEF`), `make views-access-selftest`, `make views-access-probe` (both on the platform's small design with the block's pin plan, about a minute), `make eco` (the Vt ECO on a copy of the closed database, its Vt checks and its own sign-off run, `signoff/alf_est_eco.toml`) and `make eco-dev` (the same swap and checks on the clock-tree database with placement parasitics).
