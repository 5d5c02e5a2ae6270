# alf_est

`alf_est` is the VVC adaptive loop filter estimator of one encoder core, hardened as one flat macro on ASAP7 for 1.0 GHz. Each 4x4 luma block enters on the west edge as twelve 128-bit beats, leaves on the east edge exactly 8 cycles after each beat with its ALF class and transpose index on the last beat, and adds its 7x7-diamond autocorrelation and cross-correlation statistics into per-class accumulators held in eight SRAMs. At the end of a picture the solver merges classes, factors each group's 12x12 system by LDL^T in 32-bit fixed point and publishes a filter set that the host reads through a four-phase register port on its own clock.

![Routed layout](runs/eighth_routing_routed_small.png)

The routed block of the eighth routing run (`runs/eighth_routing.rst`): the eight statistics SRAMs along the south edge in four facing pairs, the solver's SRAM on the north edge, and the cells over the rest of the core.

**Status: release 1.1. The sign-off passes on the block, but the design is not yet signed off.** The block's release run on commit 181bd63 (`signoff run signoff/alf_est.toml --release`) ends `SIGNOFF PASS alf_est: 29 passed`. The eighth routing run (flow of commit 82b1baf) added a second round to the ECO stage, which sized up the first round's long-net buffers on the extraction of its route and routed the block again, and data slew, the last open sign-off item, closed. The Vt ECO (`make eco`) swapped 17,552 cells to 82.97% RVT and 5.45% SLVT, and its own release run on the same commit ends `SIGNOFF PASS alf_est_eco: 30 passed`, with `frozen` at 24 of 24 items. The hand-off views were built from the ECO's database by `make views`, and their port check passes. On release 1.1 the project's own clock-skew check failed (144.9 ps against 52 ps).

**Ninth routing run (flow of commit 9cfb301, not released).** The ECO stage's second round now balances the registers' clock groups on the extraction of the first round's route (`runs/ninth_routing.rst`). On its final database the own skew check passes: 38.4 ps at SS and 38.0 ps at FF against 52 ps. Its sign-off record run on commit b1f55ff ends `SIGNOFF PASS alf_est: 27 passed` (setup +4.5 ps at SS, hold +6.3 ps at FF, port registers within 13.7 ps, 68.52 mW). The balance took the flow's setup slack from +18.3 to +4.5 ps, and the Vt ECO stops on that database, because one endpoint is already 0.5 ps under its 5 ps setup margin (row `vt_eco` in `signoff/pending`); the Vt ECO, its sign-off and the hand-off views still stand on the eighth run's database. So the design is not yet signed off: no database has both passed, the release run of the ninth database was not made, and the stages were run as separate make targets, not as one `make signoff` from a clean checkout.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at sign-off, routed database, extracted, both modes | setup and hold met at SS, TT and FF | closed database: setup +18.3 ps at SS, hold +8.9 ps at FF (an SRAM input), +15.1 ps at TT; after the Vt ECO: setup +5.9 ps, hold +9.5 ps | release runs of both configurations, commit 181bd63, `runs/eighth_routing.rst` |
| Clocks at sign-off | port registers within 50 ps of their clock's mean, clock-pin slew at most 60 ps at TT | 48.2 ps at SS, 34.7 at TT, 27.7 at FF; 46.1 ps | release run, commit 181bd63 |
| Data slew and capacitance, all corners | at most 320 ps | worst 271.8 ps at SS, 257.5 at TT, 255.8 at FF; no pin over | release run, commit 181bd63, `runs/eighth_routing.rst` |
| Clock skew over the registers of `core_clk` (own check) | 52 ps (a tenth of the period less the uncertainties and the hold margin) | 38.4 ps at SS, 38.0 ps at FF (ninth run); 144.9 ps and 81.4 ps on release 1.1 | `make clocks-final`, ninth and eighth routing runs |
| Detailed routing violations | 0 | 0 after the ECO stage's second round (1 h 25 min); the `routing` check passes | eighth routing run |
| Function of the routed netlist | equal to the synthesised netlist and the RTL, bench passes | `equiv`, `rtl` and `gatesim` pass on both databases | release runs, commit 181bd63 |
| Throughput within a picture (`bench_throughput_msps`) | at least 199.07 Msample/s | 200.0 | release run, commit 181bd63 |
| Longest input hold at a picture end (`bench_picture_gap_cycles`) | at most 194,000 cycles | 120,424 | release run, commit 181bd63 |
| Solver cycles, worst picture of the bench | at most 150,000 | 117,544 | release run, commit 181bd63 |
| Standard cells | about 96,500 (LANES 18 synthesis; first estimate 51,000) | 95,155 at synthesis, 103,887 logic cells routed | release run, commit 181bd63 |
| Utilization | 54% at the floorplan | 56.21% routed (own check) | `make utilization-final`, eighth routing run |
| Aspect ratio, long side west to east | about 1.6:1 | 1.60 | `runs/third_placement.rst` |
| SLVT share of cells | at most 25% | 7.36% on the closed database, 5.45% after the Vt ECO | `make vt-final`, `make eco`, eighth routing run |
| RVT share of cells after the Vt ECO | at least 35% | 82.97% (66.07% before) | `make eco`, `runs/vt_eco.rst`, eighth routing run |
| Scan chains | 16 of near equal length | 1,115 to 1,117 flops a chain and the lockup latch (17,867 flops); the shift simulation passes on the routed netlist | `make scan-shift`, eighth routing run |
| Line and branch coverage of the RTL by the bench | 90% each | 99.36% and 98.41% at release (the ten runs alone), 99.44% and 98.59% with the unit bench | release and record runs, commit 181bd63 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20; survivors `alf_solver_pic` '!drop_start' and the `alf_solver` result-address load condition | release run, commit 181bd63 |
| Four-state check, no control output unknown after reset | none unknown | passes on the RTL and on the routed netlist | `make xcheck`, `make xcheck-netlist`, eighth routing run |
| Static IR drop per rail | at most 3% | 0.97% on VDD and 0.82% on VSS, fed at the M9 supply pins | release run, commit 181bd63 |
| Power at TT in the workload | recorded | 66.88 mW (leakage 1.345 mW) closed, 66.71 mW (leakage 1.289 mW) after the Vt ECO; estimates, from typical-only SRAM views | release runs, commit 181bd63 |
| DRC, LVS | no class of error beyond a stock block's | pass (the deck on 105 of 522 windows; LVS traces metal to the cells' pins) | release run, commit 181bd63 |
| Hand-off views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS | built from the ECO's database; the port check passes (27 ports, 393 bits) and fails on a LEF without `reg_ack` | `make views`, `make views-check-selftest`, eighth routing run |

## What is closed and what is open

Closed: every check of the sign-off on the block (`SIGNOFF PASS`), among them setup and hold in both modes at every corner, data slew, every clock item, routing, DRC, LVS, equivalence, the gate-level bench and IR drop; and of the project's own checks the Vt mix after the ECO, the scan shift, the four-state check, utilization and the hand-off views.

Open, in `signoff/pending` with its figures:

- The Vt ECO on the ninth run's database: it stops on an endpoint at +4.51 ps setup, under its 5 ps margin, which the clock group balance left (`runs/ninth_routing.rst`). The own clock-skew check, open on release 1.1, passes on the ninth run's database (38.4 ps).

Also open: on the ninth run's database hold at FF is +6.3 ps (a forward-path register pair) and setup at SS +4.5 ps, both under the flow's margins, and its release run was not made; on release 1.1 hold at two SRAM inputs is +8.9 and +9.7 ps at FF, below the flow's 10 ps margin; the ECO stage routes the whole block again in each round (a route that keeps the untouched wires did not converge); after the Vt ECO the worst data slew at SS is 313.8 ps against 320, since the ECO's own checks do not time slew (`runs/vt_eco.rst`); two mutant survivors in the solver have no test that the mutation check counts (`doc/verification.rst`). Release 1.1 is commit 181bd63. Release 1.0 (commit 2b0aaa7, seventh routing run) was not signed off.

## RTL freeze

The RTL is frozen from commit 6087d0c (the carry-select row add of the statistics unit). The floorplan fixes the outline at 54% starting utilization:

| Outline | Width (um) | Height (um) |
|---|---|---|
| Die | 284.256 | 179.280 |
| Core | 279.936 | 174.960 |

A later RTL change needs a reason from a report, a review or a failing test. Commit 8a48dca lets the core synchronize the configuration reset pin itself and read the configuration domain's handshake levels as idle while it is asserted, because the four-state check failed when the core left reset first at power-up (`runs/power_up_reset.rst`). Commit 06e7742 built each 16-bit chunk of the statistics adder from 4-bit carry-select blocks, because the routed design of the third routing run missed setup by 108 ps on the chunks' ripple chains; it came out worse at placement and was taken back in commit e244527 (`runs/adder_blocks.rst`). Commit 6bcfeda splits the statistics row add into a chunk-sum cycle and a carry cycle, because global routing of the fifth routing run left the row add of statistics slice 2 5.7 ps short at SS with 912 ps of logic in 30 cells (`runs/fifth_routing.rst`); the read, write and step schedule is unchanged. The flow takes the frozen outline as given instead of sizing it again from the netlist. The Vt ECO leaves the RTL and the flow as they are and works on a copy of the closed database (`make eco`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench, the solver's unit testbench, and the simulation models of the SRAMs and the clock gate cell |
| `model/` | bit-exact Python model and the generator of the testbench's cases |
| `tests/cases/` | the cases, generated by `model/gen_cases.py` |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `eco/` | the Vt ECO on the closed database: swap, check and write sessions and their make rules |
| `scripts/` | the project's own checks: constraints, floorplan and chains, clock skew, utilization, Vt mix, scan shift and the four-state simulation; a map of the router's violations |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (version 1.6), which is the sign-off of this block, and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3. Only `SIGNOFF PASS` from `signoff` means signed off. The block is one flat level, so no script for timing across a hierarchy is needed.

## Testing

The test command, which CI runs on every landing:

    bash .ci/run

It checks the model and that the cases are up to date, runs `signoff run signoff/alf_est.toml --only lock,design,bench,coverage,mutants`, and runs the flow through global placement and chain stitching with the project's constraint, floorplan and chain checks and `signoff run --early` on the placed database. The flow of CI (`make ci-flow`) runs in `build/flow_ci`, apart from the real flow, and its global placement is neither timing-driven nor routability-driven, because its checks judge the constraints, floorplan, pins, chains and taps and not the timing. Its four checks run side by side. `make place` and `make signoff` keep the settings of `flow/config.mk`. CI passed all four steps in a clean clone with an empty HOME on 15 cores in 18.5 minutes on commit 64668f4, with synthesis taking 7.8 minutes, the floorplan 2.0, placement to the stitched chains 4.8 and the four checks 3.9 (`runs/ci_time.rst`), in 7 min 14 s on commit 84b6a8b on a faster machine of the same kind, in about 8 minutes on commit e899ee8 with a detailed route running beside it, in 14.5 minutes on commit 181bd63 beside two sign-off runs, in 9.4 minutes on commit ebfbe5d beside one, and in 8.0 minutes on commit b1f55ff beside one. Before the split it took 51 minutes on commit 8a61694, 27 of them in the placer's timing-driven resizing.

`make signoff` runs the flow from a clean checkout to the GDS, including the ECO stage's two rounds on the routed database, then the whole `signoff run` and the project's own checks on the final database and netlist: the four-state check on RTL and netlist (`make xcheck`, `make xcheck-netlist`), the scan shift through all chains (`make scan-shift`), clock skew and insertion at both corners, utilization against the frozen outline, and the Vt shares; then the Vt ECO on a copy of the closed database with its own sign-off run (`make eco`), and the hand-off views of the ECO's database with their port check (`make views`). Each check's log goes to `build/signoff_logs`, and the target fails if any of them failed. `SIGNOFF_ARGS` passes options such as `-j` to both sign-off runs; a release run (`signoff run CONFIG --release`) is made on its own afterwards, since it compares the figures with `runs/signoff.csv` and may not write it.

Other targets: `make bench`, `make mutants`, `make model-test`, `make cases`, `make lint`, `make synth`, `make place`, `make place-timing`, `make flow-cts`, `make flow-grt`, `make flow-route`, `make flow-eco` (the ECO stage's two rounds on the routed database, each skipped while its sources and input are those of its last run), `make flow-final`, `make ci-flow`, `make check-clocks`, `make flow-image`, `make views` (the hand-off views of the Vt ECO's database, or of the one given as `VIEWS_ODB`, in `build/views`, with the port check `make views-check`), `make views-check-selftest`, `make eco` (the Vt ECO on a copy of the closed database, its Vt checks and its own sign-off run, `signoff/alf_est_eco.toml`) and `make eco-dev` (the same swap and checks on the clock-tree database with placement parasitics).
