# alf_est

`alf_est` is the VVC adaptive loop filter estimator of one encoder core, hardened as one flat macro on ASAP7 for 1.0 GHz. Each 4x4 luma block enters on the west edge as twelve 128-bit beats, leaves on the east edge exactly 8 cycles after each beat with its ALF class and transpose index on the last beat, and adds its 7x7-diamond autocorrelation and cross-correlation statistics into per-class accumulators held in eight SRAMs. At the end of a picture the solver merges classes, factors each group's 12x12 system by LDL^T in 32-bit fixed point and publishes a filter set that the host reads through a four-phase register port on its own clock.

![Routed layout](runs/sixth_routing_routed.png)

The picture shows the routed design of the sixth routing run (`runs/sixth_routing.rst`): the eight statistics SRAMs along the south edge in four facing pairs, the SRAM of the solver on the north edge, and the cells spread over the rest of the core.

**Status: not signed off.** The sixth routing run (commit 84b6a8b, `runs/sixth_routing.rst`) rebuilt the block from the RTL through the ECO stage to the GDS with `make signoff`, and its `signoff run` passes 25 checks, among them `slack` (setup +18.0 ps at SS, hold +8.3 ps at FF, both modes, the sign-off's own extraction), `clocks` (port registers within 48.8 ps of their mean, clock-pin slew at most 43.2 ps at TT), `routing`, `drc`, `lvs`, `equiv`, `rtl`, `gatesim`, `ir` and `power`. Its verdict was `SIGNOFF FAIL` only because the pending rows of `slack` and `clocks` no longer matched a miss, and they are now removed. Two items stay open in `signoff/pending`: slew over 320 ps on 34 pins at SS (worst 345 ps), nearly all on one 106-load select net, and the own skew check (145.9 ps over all `core_clk` registers at SS against 52 ps). With the rows removed, `signoff run --only slack,clocks,electrical` on the same database passes `slack` and `clocks` and leaves `electrical` open (`build/signoff_pending_check`, not committed). The whole run with this pending list was not repeated; it would read `SIGNOFF OPEN` at best, which is not a sign-off. The Vt ECO (`make eco`, `runs/vt_eco.rst`) and the hand-off views (`make views`, `runs/views.rst`) are scripted; the ECO finds RVT already at 66.1% on this database and swaps nothing, and its own sign-off run has not been run.

## RTL freeze

The RTL is frozen from commit 6087d0c (the carry-select row add of the statistics unit). The floorplan fixes the outline at 54% starting utilization:

| Outline | Width (um) | Height (um) |
|---|---|---|
| Die | 284.256 | 179.280 |
| Core | 279.936 | 174.960 |

A later RTL change needs a reason from a report, a review or a failing test. One has been made and kept since. Commit 8a48dca lets the core synchronize the configuration reset pin itself and read the configuration domain's handshake levels as idle while it is asserted, because the four-state check failed when the core left reset first at power-up (`runs/power_up_reset.rst`). Commit 06e7742 built each 16-bit chunk of the statistics adder from 4-bit carry-select blocks, because the routed design of the third routing run missed setup by 108 ps on the chunks' ripple chains; it came out worse at placement and was taken back in commit e244527 (`runs/adder_blocks.rst`). The flow now takes the frozen outline as given instead of sizing it again from the netlist; with the changed netlist the starting utilization is 53.6%. Commit 6bcfeda splits the statistics row add into a chunk-sum cycle and a carry cycle, because global routing of the fifth routing run left the row add of statistics slice 2 5.7 ps short at SS with 912 ps of logic in 30 cells (`runs/fifth_routing.rst`); the read, write and step schedule is unchanged, and the unit's worst internal path in a unit synthesis at SS fell from 636 to 441 ps.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, after placement | 1.0 GHz, WNS no worse than -50 ps | +0.1 ps after setup repair with ideal clocks (-62.4 ps after resizing) | `runs/third_placement.rst`, commit 2e57ddc |
| Core clock after the clock tree, both corners, placement parasitics | setup and hold met | setup +19.6 ps and hold +4.5 ps after repair (3,627 hold buffers) | `runs/sixth_routing.rst`, commit 84b6a8b |
| Core clock after global routing, both corners, global-route parasitics | setup and hold met | setup +19.4 ps and hold +9.9 ps after repair (290 hold buffers) | `runs/sixth_routing.rst`, commit 84b6a8b |
| Global routing overflow, M2 to M7 | 0 | 0 (24.65% of the resources used, M2 52.1%), setup +19.4 ps and hold +9.9 ps after repair | `runs/sixth_routing.rst`, commit 84b6a8b |
| Detailed routing violations | 0 | 0 after eight iterations (1 h 25 min on 14 threads), and 0 again after the ECO stage's full route (1 h 19 min); the `routing` check passes | `runs/sixth_routing.rst`, commit 84b6a8b |
| Core clock at sign-off, routed database, extracted | setup and hold met at SS and FF | setup +18.0 ps at SS, hold +8.3 ps at FF, +14.8 ps at TT, both modes; the worst setup path is the statistics row add (+18.0 ps, -36.7 ps in the fourth run) | `signoff run`, `runs/sixth_routing.rst`, commit 84b6a8b |
| Clock skew over the registers of `core_clk` (own check) | 52 ps (a tenth of the period less the uncertainties and the hold margin) | 145.9 ps at SS, 82.1 ps at FF on extracted parasitics, insertion 454 ps mean at SS; open | `make clocks-final`, `runs/sixth_routing.rst`, commit 84b6a8b |
| Clocks at sign-off | port registers within 50 ps of their clock's mean, clock-pin slew at most 60 ps at TT | 48.8 ps at SS, 35.1 at TT, 28.1 at FF; 43.2 ps | `signoff run`, `runs/sixth_routing.rst` |
| Data slew, all corners | at most 320 ps | 34 pins over at SS (worst 345 ps), 32 at TT, 38 at FF, nearly all on one 106-load select net; open | `signoff run`, `runs/sixth_routing.rst` |
| Function of the routed netlist | equal to the synthesised netlist and the RTL, bench passes | `equiv`, `rtl` and `gatesim` pass on the sixth routing run's database | `signoff run`, `runs/sixth_routing.rst` |
| Throughput within a picture (`bench_throughput_msps`) | at least 199.07 Msample/s | 200.0 | testbench `workload`, commit 8a48dca |
| Longest input hold at a picture end (`bench_picture_gap_cycles`) | at most 194,000 cycles | 120,424 | testbench `workload`, commit 8a48dca |
| Solver cycles, worst picture of the bench | at most 150,000 | 117,544 | testbench `workload`, commit 8a48dca |
| Standard cells | about 96,500 (LANES 18 synthesis; first estimate 51,000) | 95,164 at synthesis in the sixth routing run (units alone: input buffer 2,105, forward path 954, classifier 7,203, difference generator 9,016, lanes 31,194, block sums 6,414, statistics 14,324, solver 25,200, register port 656), 103,681 logic cells routed | `runs/sixth_routing.rst`, `runs/first_synthesis.rst` |
| Utilization | 54% at the floorplan | 54% at the floorplan in the frozen outline, 56.16% routed (own check) | `make utilization-final`, `runs/sixth_routing.rst` |
| Aspect ratio, long side west to east | about 1.6:1 | 1.60 | `runs/third_placement.rst` |
| SLVT share of cells | at most 25% | 7.33% routed (RVT 66.1%, LVT 26.6%) | `make vt-final`, `runs/sixth_routing.rst` |
| RVT share of cells after the Vt ECO | at least 35% | 66.1% on the sixth routing run's closed database before any swap, so the ECO swaps nothing (its own sign-off run not yet run); 84.8% in the development run on the clock-tree database with the goal raised to 85% | `make eco`, `make eco-dev`, `runs/vt_eco.rst` |
| Scan chains | 16 of near equal length | 1,115 to 1,117 flops a chain and the lockup latch (17,867 flops); the shift simulation passes on the routed netlist | `make scan-shift`, `runs/sixth_routing.rst` |
| Line and branch coverage of the RTL by the bench | 90% each | 99.44% and 98.59% | `signoff run`, `runs/sixth_routing.rst`, commit 84b6a8b |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20; survivors `alf_solver_pic` '!drop_start', the `alf_solver` result-address load condition and `alf_stats` 'step <= 5'd16' (a read past the last row, which no port shows) | `signoff run`, `runs/sixth_routing.rst`, commit 84b6a8b |
| Four-state check, no control output unknown after reset | none unknown | passes on the RTL and on the routed netlist of the sixth routing run with both resets released in either order | `make xcheck`, `make xcheck-netlist`, `runs/power_up_reset.rst`, `runs/sixth_routing.rst` |
| Static IR drop per rail | at most 3% | 0.96% (6.75 mV) on VDD and 0.82% on VSS, fed at the M9 supply pins, with the workload's power | `signoff run`, `runs/sixth_routing.rst` |
| Power, DRC, LVS | see `signoff/alf_est.limits.toml` | 66.9 mW in the workload at TT, 1.34 mW of it leakage (an estimate, from typical-only SRAM views); LVS passes (metal traced to the cells' pins, no device extraction in the kit); the deck passes on the 105 of the die's 522 windows that it ran on | `signoff run`, `runs/sixth_routing.rst` |

The figures of the testbench, coverage and mutants come from the whole `signoff run` of the sixth routing run on the RTL of commit 84b6a8b, whose recorded figures are in `runs/signoff.csv`. Open items stand in `signoff/pending` with their figures.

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
| `doc/` | specification, interface, design review, verification |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (version 1.6), which is the sign-off of this block, and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3. Only `SIGNOFF PASS` from `signoff` means signed off. The block is one flat level, so no script for timing across a hierarchy is needed.

## Testing

The test command, which CI runs on every landing:

    bash .ci/run

It checks the model and that the cases are up to date, runs `signoff run signoff/alf_est.toml --only lock,design,bench,coverage,mutants`, and runs the flow through global placement and chain stitching with the project's constraint, floorplan and chain checks and `signoff run --early` on the placed database. The flow of CI (`make ci-flow`) runs in `build/flow_ci`, apart from the real flow, and its global placement is neither timing-driven nor routability-driven, because its checks judge the constraints, floorplan, pins, chains and taps and not the timing. Its four checks run side by side. `make place` and `make signoff` keep the settings of `flow/config.mk`. CI passed all four steps in a clean clone with an empty HOME on 15 cores in 18.5 minutes on commit 64668f4, with synthesis taking 7.8 minutes, the floorplan 2.0, placement to the stitched chains 4.8 and the four checks 3.9 (`runs/ci_time.rst`), and in 7 min 14 s on commit 84b6a8b on a faster machine of the same kind. Before this change it took 51 minutes on commit 8a61694, 27 of them in the placer's timing-driven resizing. Later commits change only the records.

`make signoff` runs the flow from a clean checkout to the GDS, then the whole `signoff run` and the project's own checks on the final database and netlist: the four-state check on RTL and netlist (`make xcheck`, `make xcheck-netlist`), the scan shift through all chains (`make scan-shift`), clock skew and insertion at both corners, utilization against the frozen outline, and the Vt shares. Each check's log goes to `build/signoff_logs`, and the target fails if any of them failed.

Other targets: `make bench`, `make mutants`, `make model-test`, `make cases`, `make lint`, `make synth`, `make place`, `make place-timing`, `make flow-cts`, `make flow-grt`, `make flow-route`, `make flow-eco` (the ECO stage on the routed database), `make flow-final`, `make ci-flow`, `make check-clocks`, `make flow-image`, `make views` (the hand-off views of the final database, or of the one given as `VIEWS_ODB`, in `build/views`, with the port check `make views-check`), `make views-check-selftest`, `make eco` (the Vt ECO on a copy of the closed database, its Vt checks and its own sign-off run, `signoff/alf_est_eco.toml`) and `make eco-dev` (the same swap and checks on the clock-tree database with placement parasitics).
