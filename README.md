# alf_est

`alf_est` is the VVC adaptive loop filter estimator of one encoder core, hardened as one flat macro on ASAP7 for 1.0 GHz. Each 4x4 luma block enters on the west edge as twelve 128-bit beats, leaves on the east edge exactly 8 cycles after each beat with its ALF class and transpose index on the last beat, and adds its 7x7-diamond autocorrelation and cross-correlation statistics into per-class accumulators held in eight SRAMs. At the end of a picture the solver merges classes, factors each group's 12x12 system by LDL^T in 32-bit fixed point and publishes a filter set that the host reads through a four-phase register port on its own clock.

![Routed layout](runs/seventh_routing_routed_small.png)

The routed block of the seventh routing run (`runs/seventh_routing.rst`): the eight statistics SRAMs along the south edge in four facing pairs, the solver's SRAM on the north edge, and the cells over the rest of the core.

**Status: release 1.0, not signed off.** The seventh routing run (flow of commit e899ee8, `runs/seventh_routing.rst`) repeated the ECO stage on the sixth run's detailed route with an electrical repair 20% under the limits. The block's release run on commit 2b0aaa7 (`signoff run signoff/alf_est.toml --release`) ends `SIGNOFF FAIL`: 28 checks pass, among them `slack` (setup +18.2 ps at SS, hold +1.2 ps at FF, both modes), `clocks`, `routing`, `drc`, `lvs`, `equiv`, `rtl`, `gatesim`, `ir`, `power` and `record`, and `electrical` fails on slew (20 pins over 320 ps at SS, worst 418 ps), which `signoff/pending` lists. The Vt ECO (`make eco`) swapped 17,491 cells, reaching 82.9% RVT and 5.4% SLVT; its sign-off run (`--record`) passes `frozen` and `slack` (setup +5.2 ps, hold +5.5 ps) and fails the same slew pins. The ECO's own release run was not run. The hand-off views were built from the ECO's database by `make views`, and their port check passes.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at sign-off, routed database, extracted, both modes | setup and hold met at SS, TT and FF | closed database: setup +18.2 ps at SS, hold +1.2 ps at FF (an SRAM input), +13.5 ps at TT; after the Vt ECO: setup +5.2 ps, hold +5.5 ps | release run (block) and record run (ECO), commit 2b0aaa7, `runs/seventh_routing.rst` |
| Clocks at sign-off | port registers within 50 ps of their clock's mean, clock-pin slew at most 60 ps at TT | 48.3 ps at SS, 34.7 at TT, 27.8 at FF; 48.3 ps | release run, commit 2b0aaa7 |
| Data slew, all corners | at most 320 ps | 20 pins over at SS (worst 418 ps), 11 at TT, 1 at FF, all loads of 11 wire buffers that the ECO stage's repair inserted; open | release run, commit 2b0aaa7, `runs/seventh_routing.rst` |
| Clock skew over the registers of `core_clk` (own check) | 52 ps (a tenth of the period less the uncertainties and the hold margin) | 145.3 ps at SS, 81.8 ps at FF; open | `make clocks-final`, seventh routing run |
| Detailed routing violations | 0 | 0 after the ECO stage's full route (1 h 21 min); the `routing` check passes | seventh routing run |
| Function of the routed netlist | equal to the synthesised netlist and the RTL, bench passes | `equiv`, `rtl` and `gatesim` pass on both databases | release run and ECO record run, commit 2b0aaa7 |
| Throughput within a picture (`bench_throughput_msps`) | at least 199.07 Msample/s | 200.0 | release run, commit 2b0aaa7 |
| Longest input hold at a picture end (`bench_picture_gap_cycles`) | at most 194,000 cycles | 120,424 | release run, commit 2b0aaa7 |
| Solver cycles, worst picture of the bench | at most 150,000 | 117,544 | release run, commit 2b0aaa7 |
| Standard cells | about 96,500 (LANES 18 synthesis; first estimate 51,000) | 95,155 at synthesis, 103,784 logic cells routed | release run, commit 2b0aaa7 |
| Utilization | 54% at the floorplan | 56.18% routed (own check), 56.56% by the sign-off's count | `make utilization-final`, release run |
| Aspect ratio, long side west to east | about 1.6:1 | 1.60 | `runs/third_placement.rst` |
| SLVT share of cells | at most 25% | 7.37% on the closed database, 5.44% after the Vt ECO | `make vt-final`, `make eco`, commit 2b0aaa7 |
| RVT share of cells after the Vt ECO | at least 35% | 82.91% (66.05% before) | `make eco`, `runs/vt_eco.rst`, commit 2b0aaa7 |
| Scan chains | 16 of near equal length | 1,115 to 1,117 flops a chain and the lockup latch (17,867 flops); the shift simulation passes on the routed netlist | `make scan-shift`, seventh routing run |
| Line and branch coverage of the RTL by the bench | 90% each | 99.36% and 98.41% at release (the ten runs alone), 99.44% and 98.59% with the unit bench | release run and ECO record run, commit 2b0aaa7 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20; survivors `alf_solver_pic` '!drop_start', the `alf_solver` result-address load condition and `alf_stats` 'step <= 5'd16' | release run, commit 2b0aaa7 |
| Four-state check, no control output unknown after reset | none unknown | passes on the RTL and on the routed netlist | `make xcheck`, `make xcheck-netlist`, seventh routing run |
| Static IR drop per rail | at most 3% | 0.96% on VDD and 0.81% on VSS, fed at the M9 supply pins | release run, commit 2b0aaa7 |
| Power at TT in the workload | recorded | 66.88 mW (leakage 1.345 mW) closed, 66.71 mW (leakage 1.289 mW) after the Vt ECO; estimates, from typical-only SRAM views | release run and ECO record run |
| DRC, LVS | no class of error beyond a stock block's | pass (the deck on 105 of 522 windows; LVS traces metal to the cells' pins) | release run, commit 2b0aaa7 |
| Hand-off views | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS | built from the ECO's database; the port check passes (27 ports, 393 bits) and fails on a LEF without `reg_ack` | `make views`, `make views-check-selftest`, commit 2b0aaa7 |

## What is closed and what is open

Closed: setup and hold in both modes at every corner, every clock item of the sign-off, routing, DRC, LVS, equivalence, the gate-level bench, IR drop, the Vt mix after the ECO, the scan shift, the four-state check and the hand-off views.

Open, in `signoff/pending` with their figures:

- Data slew: 20 pins at SS on the loads of 11 `BUFx2` wire buffers that the ECO stage's repair sized without the wire of their new nets (`runs/seventh_routing.rst`). The sixth run's 106-load net is fixed.
- Own clock-skew check: 145.3 ps against 52 ps, the spread between gated groups and single registers on upper tree nets.

Also open: hold at one SRAM input is +1.2 ps at FF on the closed database, below the flow's 10 ps margin; the ECO stage still routes the whole block again; the Vt ECO's release run was not run; three mutant survivors have no better test (`doc/verification.rst`). Release 1.0 is commit 2b0aaa7 with these items open.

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

It checks the model and that the cases are up to date, runs `signoff run signoff/alf_est.toml --only lock,design,bench,coverage,mutants`, and runs the flow through global placement and chain stitching with the project's constraint, floorplan and chain checks and `signoff run --early` on the placed database. The flow of CI (`make ci-flow`) runs in `build/flow_ci`, apart from the real flow, and its global placement is neither timing-driven nor routability-driven, because its checks judge the constraints, floorplan, pins, chains and taps and not the timing. Its four checks run side by side. `make place` and `make signoff` keep the settings of `flow/config.mk`. CI passed all four steps in a clean clone with an empty HOME on 15 cores in 18.5 minutes on commit 64668f4, with synthesis taking 7.8 minutes, the floorplan 2.0, placement to the stitched chains 4.8 and the four checks 3.9 (`runs/ci_time.rst`), in 7 min 14 s on commit 84b6a8b on a faster machine of the same kind, and in about 8 minutes on commit e899ee8 with a detailed route running beside it. Before the split it took 51 minutes on commit 8a61694, 27 of them in the placer's timing-driven resizing.

`make signoff` runs the flow from a clean checkout to the GDS, including the ECO stage on the routed database, then the whole `signoff run` and the project's own checks on the final database and netlist: the four-state check on RTL and netlist (`make xcheck`, `make xcheck-netlist`), the scan shift through all chains (`make scan-shift`), clock skew and insertion at both corners, utilization against the frozen outline, and the Vt shares; then the Vt ECO on a copy of the closed database with its own sign-off run (`make eco`), and the hand-off views of the ECO's database with their port check (`make views`). Each check's log goes to `build/signoff_logs`, and the target fails if any of them failed. `SIGNOFF_ARGS` passes options such as `-j` to both sign-off runs; a release run (`signoff run CONFIG --release`) is made on its own afterwards, since it compares the figures with `runs/signoff.csv` and may not write it.

Other targets: `make bench`, `make mutants`, `make model-test`, `make cases`, `make lint`, `make synth`, `make place`, `make place-timing`, `make flow-cts`, `make flow-grt`, `make flow-route`, `make flow-eco` (the ECO stage on the routed database), `make flow-final`, `make ci-flow`, `make check-clocks`, `make flow-image`, `make views` (the hand-off views of the Vt ECO's database, or of the one given as `VIEWS_ODB`, in `build/views`, with the port check `make views-check`), `make views-check-selftest`, `make eco` (the Vt ECO on a copy of the closed database, its Vt checks and its own sign-off run, `signoff/alf_est_eco.toml`) and `make eco-dev` (the same swap and checks on the clock-tree database with placement parasitics).
