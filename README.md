# alf_est

`alf_est` is the VVC adaptive loop filter estimator of one encoder core, hardened as one flat macro on ASAP7 for 1.0 GHz. Each 4x4 luma block enters on the west edge as twelve 128-bit beats, leaves on the east edge exactly 8 cycles after each beat with its ALF class and transpose index on the last beat, and adds its 7x7-diamond autocorrelation and cross-correlation statistics into per-class accumulators held in eight SRAMs. At the end of a picture the solver merges classes, factors each group's 12x12 system by LDL^T in 32-bit fixed point and publishes a filter set that the host reads through a four-phase register port on its own clock.

![Routed layout](runs/fourth_routing_routed.png)

The picture shows the routed design of the fourth routing run (`runs/fourth_routing.rst`): the eight statistics SRAMs along the south edge in four facing pairs, the SRAM of the solver on the north edge, and the cells spread over the rest of the core.

**Status: not signed off.** The design exists at full size, passes its own testbench, coverage and the mutation check, and has been taken through scan, clock trees, global and detailed routing, fill and GDS in the fourth routing run (`runs/fourth_routing.rst`), with the synthesis settings that keep the RTL's registers, and the whole `signoff run` on the result. The detailed router ended clean after five iterations (about two hours on 14 threads), and the `routing`, `lvs`, `rtl`, `equiv`, `gatesim`, `power` and `ir` checks pass. Setup misses by 36.7 ps at SS in the adders of the statistics slices and hold by 2.4 ps at FF, slew is over the limit on 77 pins, the port registers of `core_clk` spread 107 ps from their mean and clock pins see up to 228 ps of slew at TT on long leaf nets of clock-gated groups. The ECO stage (`make flow-eco`) met setup and hold on the same routed database in its repair, on the flow's extraction and its estimates for the nets it made; its incremental route, in the same session as the timer and the extracted parasitics, outgrew the machine's 47 GB and was stopped, so the route is to move into a session of its own before a sign-off run after the ECO. Every miss stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen from commit 6087d0c (the carry-select row add of the statistics unit). The floorplan fixes the outline at 54% starting utilization:

| Outline | Width (um) | Height (um) |
|---|---|---|
| Die | 284.256 | 179.280 |
| Core | 279.936 | 174.960 |

A later RTL change needs a reason from a report, a review or a failing test. One has been made and kept since. Commit 8a48dca lets the core synchronize the configuration reset pin itself and read the configuration domain's handshake levels as idle while it is asserted, because the four-state check failed when the core left reset first at power-up (`runs/power_up_reset.rst`). Commit 06e7742 built each 16-bit chunk of the statistics adder from 4-bit carry-select blocks, because the routed design of the third routing run missed setup by 108 ps on the chunks' ripple chains; it came out worse at placement and was taken back in commit e244527 (`runs/adder_blocks.rst`). The flow now takes the frozen outline as given instead of sizing it again from the netlist; with the changed netlist the starting utilization is 53.6%.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, after placement | 1.0 GHz, WNS no worse than -50 ps | +0.1 ps after setup repair with ideal clocks (-62.4 ps after resizing) | `runs/third_placement.rst`, commit 2e57ddc |
| Core clock after the clock tree, both corners, placement parasitics | setup and hold met | setup -3.7 ps after hold repair (+0.1 ps after setup repair), hold +6.5 ps with a 10 ps margin, 4,315 hold buffers | `runs/fourth_routing.rst`, commit f7abdce |
| Core clock after global routing, both corners, global-route parasitics | setup and hold met | setup -16.5 ps after repair (1 endpoint, from -93.4 ps and 599), in a statistics slice; hold met with the 10 ps margin after 161 buffers | `runs/fourth_routing.rst`, commit f7abdce |
| Global routing overflow, M2 to M7 | 0 | 0 after 5 extra rounds (24.5% of the resources used, M2 53.1% of its reduced tracks) | `runs/fourth_routing.rst`, commit f7abdce |
| Detailed routing violations | 0 | 0 after five iterations (28,864 after the first), 1 h 53 min on 14 threads; the `routing` check passes | `runs/fourth_routing.rst`, commit 239d6d8 |
| Core clock at sign-off, routed database, extracted | setup and hold met at SS and FF | setup -36.7 ps at SS (34 endpoints, TNS -0.67 ns), hold -2.4 ps at FF (13 endpoints); TT hold met | `signoff run`, `runs/fourth_routing.rst` |
| Clock skew over the registers of `core_clk` (own check, 60 ps) | 60 ps | 198.3 ps at SS, 124.2 ps at FF on extracted parasitics, insertion 509 ps mean at SS | `make clocks-final`, `runs/fourth_routing.rst` |
| Function of the routed netlist | equal to the synthesised netlist and the RTL, bench passes | proved equal to the synthesised netlist (`equiv`) and to the RTL (`rtl`, 45 of 54,162 compare points by 20,000 random cycles), and every bench run passes on it (`gatesim`) | `signoff run`, `runs/fourth_routing.rst` |
| Throughput within a picture (`bench_throughput_msps`) | at least 199.07 Msample/s | 200.0 | testbench `workload`, commit 8a48dca |
| Longest input hold at a picture end (`bench_picture_gap_cycles`) | at most 194,000 cycles | 120,424 | testbench `workload`, commit 8a48dca |
| Solver cycles, worst picture of the bench | at most 150,000 | 117,544 | testbench `workload`, commit 8a48dca |
| Standard cells | about 96,500 (LANES 18 synthesis; first estimate 51,000) | 96,456 at synthesis in the fourth routing run (units alone: input buffer 2,105, forward path 954, classifier 7,203, difference generator 9,016, lanes 31,194, block sums 6,414, statistics 15,117, solver 25,200, register port 656), 105,161 logic cells routed | `runs/fourth_routing.rst`, `runs/first_synthesis.rst` |
| Utilization | 54% at the floorplan | 53.7% at the floorplan in the frozen outline, 56.0% routed (own check) | `runs/fourth_routing.rst` |
| Aspect ratio, long side west to east | about 1.6:1 | 1.60 | `runs/third_placement.rst` |
| SLVT share of cells | at most 25% | 7.7% routed | `make vt-final`, `runs/fourth_routing.rst` |
| Scan chains | 16 of near equal length | 1,096 to 1,097 flops a chain and the lockup latch (17,551 flops); the shift simulation passes on the routed netlist | `make scan-shift`, `runs/fourth_routing.rst` |
| Line and branch coverage of the RTL by the bench | 90% each | 99.4% and 98.4% | `signoff run`, `runs/third_routing.rst` |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | `signoff run`, `runs/third_routing.rst` |
| Four-state check, no control output unknown after reset | none unknown | passes on the RTL and on the routed netlist with both resets released in either order | `make xcheck`, `make xcheck-netlist`, `runs/power_up_reset.rst`, `runs/fourth_routing.rst` |
| Static IR drop per rail | at most 3% | 1.01% (7.1 mV) on VDD, fed at the M9 supply pins, with the workload's power | `signoff run`, `runs/fourth_routing.rst` |
| Power, DRC, LVS | see `signoff/alf_est.limits.toml` | 67.1 mW in the workload at TT (an estimate, from typical-only SRAM views); LVS passes (metal traced to the cells' pins, no device extraction in the kit); the deck passes on the 105 of the die's 522 windows that it ran on | `signoff run`, `runs/fourth_routing.rst` |

The figures of the testbench come from the whole `signoff run` of the fourth routing run, and before it of the third, on the RTL of commit 8a48dca, which gave the same bench, coverage and mutant figures as `--only lock,design,bench,coverage,mutants` on that commit (`runs/power_up_reset.rst`); its recorded figures are in `runs/signoff.csv`. Open items stand in `signoff/pending` with their figures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench, the solver's unit testbench, and the simulation models of the SRAMs and the clock gate cell |
| `model/` | bit-exact Python model and the generator of the testbench's cases |
| `tests/cases/` | the cases, generated by `model/gen_cases.py` |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks: constraints, floorplan and chains, clock skew, utilization, Vt mix, scan shift and the four-state simulation; a map of the router's violations |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, verification |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (version 1.6), which is the sign-off of this block, and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3. Only `SIGNOFF PASS` from `signoff` means signed off. The block is one flat level, so no script for timing across a hierarchy is needed.

## Testing

The test command, which CI runs on every landing:

    bash .ci/run

It checks the model and that the cases are up to date, runs `signoff run signoff/alf_est.toml --only lock,design,bench,coverage,mutants`, and runs the flow through global placement and chain stitching with the project's constraint, floorplan and chain checks and `signoff run --early` on the placed database. The flow of CI (`make ci-flow`) runs in `build/flow_ci`, apart from the real flow, and its global placement is neither timing-driven nor routability-driven, because its checks judge the constraints, floorplan, pins, chains and taps and not the timing. Its four checks run side by side. `make place` and `make signoff` keep the settings of `flow/config.mk`. CI passed all four steps in a clean clone with an empty HOME on 15 cores in 18.5 minutes on commit 64668f4, with synthesis taking 7.8 minutes, the floorplan 2.0, placement to the stitched chains 4.8 and the four checks 3.9 (`runs/ci_time.rst`). Before this change it took 51 minutes on commit 8a61694, 27 of them in the placer's timing-driven resizing. Later commits change only the records.

`make signoff` runs the flow from a clean checkout to the GDS, then the whole `signoff run` and the project's own checks on the final database and netlist: the four-state check on RTL and netlist (`make xcheck`, `make xcheck-netlist`), the scan shift through all chains (`make scan-shift`), clock skew and insertion at both corners, utilization against the frozen outline, and the Vt shares. Each check's log goes to `build/signoff_logs`, and the target fails if any of them failed.

Other targets: `make bench`, `make mutants`, `make model-test`, `make cases`, `make lint`, `make synth`, `make place`, `make place-timing`, `make flow-cts`, `make flow-grt`, `make flow-route`, `make flow-eco` (the ECO stage on the routed database), `make flow-final`, `make ci-flow`, `make check-clocks`, `make flow-image`, `make views` (the hand-off views of the final database, or of the one given as `VIEWS_ODB`, in `build/views`, with the port check `make views-check`), `make views-check-selftest`.
