# Drop start

The drop start is the stock flow's routed result of the core with the netlist drop's `core_cache` (Core test block, section Netlist drop) in place of the core's own, at the core's period of 1100 ps and with the core's flow settings unchanged. The ECO tool is to meet its bars on it with the core's run configuration and no change between runs, so the start is made and judged as the core's start is (Core start, Full start) and is frozen before the tool runs on it.

`make core-drop-flow FLOW_CORES=3` ran ORFS into `build/core_drop/` (flow variant `p1100`, stamp `1c3916f3...`) from the files of commit `c40c007`, whose hashes are listed below. `make core-drop-start FLOW_CORES=3` judged it with `signoff run signoff/core_drop.toml --only timing,layout,logic,decks -j 3` into `build/signoff-core-drop-start-p1100`, after finding the stamp unchanged, and every scene was then timed again with `signoff/tns.tcl`.

## Drop

The drop reworks the refill control that both caches share. A refill starts at the missed word and wraps round the line, and a read whose word is on the bus during the refill is served from the bus as the word arrives, so the read that missed completes with the first transfer. The new terms sit in `ready`. In the data cache it drives `mem_stall`, which selects the next address of the data RAMs and the memory-stage result, and in the instruction cache it drives the fetch advance, which selects the next program counter. The core's start fails setup at exactly those endpoints (`u_dcache.g_way[*].g_slice[*].u_data/addr_in[*]`, `u_pipe.mem_result_q[*]`, `u_pipe.pc_q[*]`).

`tests/cases/core/tb/run_smoke.sh --drop`, which `make smoke-drop` runs, lints both configurations and passes both benches in both modes at commit `cc2a509`. The core's own smoke run was repeated beside it for the figures below. The bench checks results and the bus protocol, not cycles, so the restarts were counted once with a probe in a copy of the drop that prints each read served during a refill. Fault copies of the drop show that the smoke test sees the new logic.

| Run | Core | Drop |
|---|---|---|
| `core_tb`, bus transfers in the cached pass | 288 | 280 |
| `core_tb`, simulated time to the end | 31 us | 30 us |
| `core_tb`, refills and reads served during them (probe) | | 91 refills, 93 on the missed word, 4 on a later word (58 fetches, 39 loads) |
| `core_small_tb`, refills and reads served during them (probe) | | 43 refills, 46 on the missed word, 34 on a later word |

| Fault copy of the drop | Smoke test |
|---|---|
| `rdata` not taken from the bus during a refill | fails (wrong running sum, bus address outside memory) |
| every waiting read served on each refill word, no address match | fails (wrong running sum, bus address outside memory) |
| refill from word 0, ending on the word before the missed one | fails (bus address outside memory) |
| refill also ending at word `LINE_WORDS - 1` | fails (wrong conflict reload) |

Sign-off's own bench check on the drop's design file (`signoff run signoff/core_drop.toml --only bench`) passed both runs (6 of 6 items).

## Synthesis

Cells were counted from the flow's `synth_stat.txt` once synthesis was done, before the rest of the flow.

| Figure | Core | Drop |
|---|---|---|
| cells, macros included | 38,892 | 39,323 (+1.1%) |
| registers | 3,488 | 3,492 |
| area, macros included | 7,766.6 um2 | 7,816.1 um2 (+0.6%) |

The four new registers hold the first word of each cache's refill. The rest of the difference was not broken down.

## Flow

The flow's own worst slack at each stage (both modes in one session) is given beside the core's start. Judged slack is sign-off's worst over both modes at the slow corner.

| Block | Floorplan repair | After tree | After global route | Judged |
|---|---|---|---|---|
| core | -67.5 ps | -79.0 ps, 62 endpoints | -109.6 ps, 36 endpoints | -96.9 ps |
| drop | -8.5 ps, 2 endpoints | -38.7 ps, 14 endpoints | -68.8 ps, 50 endpoints | -61.2 ps |

The drop's start came out better than the core's at every stage, although it adds logic beside the failing paths. The difference is there before placement: the synthesized netlist read -807.8 ps at the start of the floorplan repair against the core's -894.6 ps, both on `u_pipe.pc_q[63]`, and the repair ended at -8.5 ps against -67.5 ps. Its cause was not traced further, and the period is kept.

| Stage | Time on 3 cores |
|---|---|
| synthesis | 2.7 min |
| floorplan and macros | 14.4 min |
| placement | 5.6 min |
| tree and repair | 74.3 min |
| global route and repair | 34.2 min |
| detailed route | 74.5 min |
| fill and final report | 2.8 min |
| total | 208 min |
| signoff, `--only timing,layout,logic,decks -j 3` | 19 min |
| `signoff/tns.tcl`, 12 scenes | about 3 min |

The machine was shared with the tool's runs and judgements on other blocks (load average 19 to 27 on 15 cores) throughout, so the times are long against the core's 89 minutes on 10 cores. The timing repair after the tree alone took 4,388 s against the core's 1,277 s.

![placement of the drop start](core_drop_placement.png)

The image is the flow's final placement view, reduced with `convert -resize 540x540 -colors 64`.

## Judgement

Signoff gives SIGNOFF FAIL with only `slack` failed. The setup and hold misses are the ones that the start keeps for the tool, which the core's start has as an open item of the pending list. The pending list has no row for the drop, so they read as failed here and `make core-drop-start` stopped after sign-off, and `signoff/tns.tcl` was then run by hand on the same folder. Every other check of the run passed: placement, grid, size, structure, lvs, equiv, crossings, routing, macros, electrical, parasitics, corners, power, ir, constrained, clocks, exceptions, sdc, rtl and drc. Unlike the core's start, the drop's passes `clocks`, with a clock slew of 55.8 ps at the typical corner against the 60 ps limit. `rtl` compared the final netlist with the drop's RTL. `signoff/tns.tcl` agrees with signoff's worst slack in all 12 scenes (`TNS PASS`).

| Scene | Setup WNS | Setup TNS | Setup misses | Hold WNS | Hold TNS | Hold misses |
|---|---|---|---|---|---|---|
| func SS | -46.2 ps | -627.8 ps | 38 | -100.4 ps | -9,657.7 ps | 152 |
| func TT | +94.4 ps | 0 | 0 | -76.4 ps | -6,490.9 ps | 144 |
| func FF | +164.7 ps | 0 | 0 | -62.0 ps | -4,832.8 ps | 161 |
| alt SS | -61.2 ps | -1,015.4 ps | 39 | -87.9 ps | -5,043.2 ps | 92 |
| alt TT | +196.5 ps | 0 | 0 | -58.3 ps | -3,160.7 ps | 91 |
| alt FF | +321.6 ps | 0 | 0 | -41.3 ps | -2,490.4 ps | 116 |

The derated slow-corner worst slack is -61.2 ps in `alt`, 5.6% of the period, inside the 5 to 10% window. In `func` it is -46.2 ps, 4.2%. Against the core's start, worst slack is 35.7 ps better in both modes, and TNS is 19% lower in `alt` and 32% in `func`, with about the same number of failing endpoints. `alt` has 20 failing endpoints that `func` lacks (hold on the bus address registers among them) and `func` has 77 that `alt` lacks (hold on the bus read data among them).

| Failing setup endpoints, slow corner | Core `alt` | Drop `alt` | Core `func` | Drop `func` |
|---|---|---|---|---|
| `u_pipe.pc_q[*]` | 19 | 24 | 12 | 17 |
| `u_pipe.mem_result_q[*]` | 13 | 10 | 11 | 7 |
| data cache RAM address | 1 | 0 | 0 | 0 |
| instruction cache RAM address, data and tag | 0 | 5 | 0 | 0 |
| `u_pipe.dc_cur_wdata[*]` | 1 | 0 | 0 | 0 |
| cache valid bits | 0 | 0 | 15 | 14 |

The worst setup path in both modes still runs from the branch compare to the program counter's top bit:

```
Startpoint: u_pipe.ex_rs2_q[0]$_SDFFCE_PN0N_
Endpoint: u_pipe.pc_q[63]$_SDFFE_PN0P_
                                        1.4000   data required time
                                       -1.4612   data arrival time
                                       -0.0612   slack (VIOLATED)
```

The worst hold paths are `bus_rdata_i[63]` to `u_bridge.rdata[63]` in `func` and `u_pipe.dc_cur_wdata[55]` to `u_bridge.bus_wdata_o[55]` in `alt`. No slew, capacitance or fanout limit is broken in any scene.

| Figure | Core start | Drop start |
|---|---|---|
| cells in synthesis, by sign-off's count | 38,880 | 39,311 |
| logic cells and registers | 35,267 and 3,488 | 35,631 and 3,492 |
| placed cells | 39,069 | 39,287 |
| cell instances by flavour, taps and fill aside | 34,010 RVT, 2,670 LVT, 2,389 SLVT | 34,716 RVT, 2,461 LVT, 2,110 SLVT |
| cell area, macros excluded | 4,952.4 um2 | 4,986.0 um2 |
| macro area (12 fakerams) | 3,055.8 um2 | 3,055.8 um2 |
| utilization | 64.9% | 64.8% |
| core area | 12,404 um2 | 12,471 um2 |
| router markers, DRC rules broken | 0, 0 (11,286 stock markers not judged) | 0, 0 (11,287 stock markers not judged) |
| clock latency, skew, slew | 452 ps, 228 ps, 92.6 ps | 476 ps, 237 ps, 55.8 ps |
| IR drop | 1.26% | 1.23% |
| power at the workload | 39.1 mW | 39.4 mW |

`make eco-start-spef BLOCK=core_drop` then extracted the start parasitics as sign-off extracts them (39,516 nets, under a minute).

## Tool configuration

`tests/cases/core/eco_drop.toml` was written and committed (`47e9302`) before any tool run on the drop, and no tool run on it has been made. It is the core's `tests/cases/core/eco.toml` with only the database, netlist and SPEF paths changed, so the corners, modes, cell lists, physical settings, `recover_limit` and the margins (setup 6.9 ps, hold 15.1 ps) are the core's. The requirements ask for the bars on the drop with no hand tuning between runs, so the margins are not measured again. The core's drift measurement stands for the drop because the drift comes from the reroute on this kit, library and flow, which the drop shares, and the drop changes one module of the netlist. Whether the drop's own drift tail stays within those margins is not known until the tool's judged run on it. `make eco-run BLOCK=core_drop` and the judge's other steps take `tests/cases/core/eco_drop.toml`, `signoff/core_drop.toml` and the drop's flow, and `make eco-start-spef BLOCK=core_drop` extracted the start parasitics that the configuration names (`build/core_drop/results/asap7/core/p1100/start.spef`).

## Frozen files

The drop's RTL is the core's frozen RTL with `rtl/core_cache.sv` replaced, and its flow reads the core's frozen flow files. Every hash of a core file below equals the one that the core's start record lists.

| File | sha256 |
|---|---|
| `tests/cases/core/rtl/core.sv` | `460dadf088079ac67cd5db98458c24c207d49dae5d2859d8f0d061cbde33dc69` |
| `tests/cases/core/rtl/core_bridge.sv` | `ea7445e34d878d163e9320f055f02437b852b52583faf042ed7824ea9cbc114c` |
| `tests/cases/core/drop/core_cache.sv` | `5541d1062c0f9f4c344040607f2a34bf7000ff4bd4738e2dd100de86dfd39630` |
| `tests/cases/core/rtl/core_mul.sv` | `a5919dd383b55af31bb2b010692bbf28f7770ed3834dd8878ae35ec0f657a79e` |
| `tests/cases/core/rtl/core_pipe.sv` | `f722832359cfa6959a6e319162d81a6a39798c2935b91eadc0a07b9a22e32a1d` |
| `tests/cases/core/rtl/core_small.sv` | `a4c97820e9775ea7292c0152645fc07381a0789079815be783981c1d2ff03b87` |
| `tests/cases/core/flow/func.sdc` | `f23900f576ba7fb81475ffb63301af587fd6b0a9df93ff70ffe87fccdd3e803d` |
| `tests/cases/core/flow/alt.sdc` | `f3a0b849413a1bd8c42872ccd56db1e760d3882a62762e14d24cbcba8afc3b38` |
| `tests/cases/core/flow/flow.sdc` | `ef0b6d039d82b61b85cf0355a7c2196974c7ab50381b541fdf822fc2a411cc12` |
| `tests/cases/core/flow/common.mk` | `c193092c70beea094aed856e93f59fee96d5264b5fd12dd3f218ba00f683b205` |
| `tests/cases/core/flow/config.mk` | `e0c32a01290b7119fa11d8ea0f1884f82ec5260bc72c52605a5ee3623055548b` |
| `tests/cases/core/flow/rc.tcl` | `d712496408f5527630d539fbae22b2eb0e2ccd46d48b60bba1f038ddbd964739` |
| `tests/cases/core/flow/macro_room.tcl` | `94a320a3aa84d23946bf81ea53e76c0c5edc51233b4c3fcefc01afc0f395ce9e` |
| `tests/cases/core/flow/macro_room_end.tcl` | `c6145e955dfe5b9b26de42a51036ff225805f1a0fe198de2e18344cad9decd08` |
| `tests/cases/core/flow/pre_cts.tcl` | `a3143dfa101fc3c07476f8902fab9c332a0407a9f0ee89f058bfb8dbac2e9155` |
| `tests/cases/core/flow/post_cts.tcl` | `8fb1df5482f59acc0ff1903e2d8cd1caf4afa5ef29bfb5cc566888f201515332` |
| `tests/cases/core/flow/pre_final_report.tcl` | `cf4ff81daabb027efc3debcce4f4593354e7908062e1411d2b62b04b077174db` |
| `tests/cases/core/drop/design.json` | `7e8a8af05159e55168065dda0773abbf5f1b7a405bbf18c3592630ff5004cca6` |
| `signoff/core_drop.toml` | `8a82f01663a662b76e8d6555c1eb9765754c988045c4d1adf1dd186c8a075d58` |
| `signoff/core.limits.toml` | `12f1e6e4a5d5bc1e4ddbd3b137be66206ac9740f908945a47767e82edbef3299` |
| `tests/cases/core/eco_drop.toml` | `2208eb8abf73d6d30a3c4e16f6d3c124d461589f6c9bd42142772e6fd30a288b` |
| `tests/cases/core/extract.tcl` | `8591dbf1f02b33135a05a6cf75ac85dbd1354f938b990b25fdb655cac36fcf89` |

The stamp holds `1c3916f3...` for `core_drop` at 1100 ps.

## Not done or not checked

- No tool run was made on the drop, as the configuration is fixed before it. Its margins are the core's and the drop's own drift was not measured.
- The pending list has no row for the drop, so its start reads SIGNOFF FAIL on `slack` where the core's reads it as open, and `make core-drop-start` stops before `signoff/tns.tcl`, which was run by hand.
- The smoke test checks results, not cycles. The restarts were counted once with a probe in a copy of the drop, and no standing test counts them.
- The cause of the drop's better slack from synthesis on was not traced. The period was not changed for it, and `func` lies at 4.2% of the period, under the window, while `alt`, the worst, lies inside it.
- The breakdown of the 431 cells that the drop adds in synthesis was not made.
- The kit has no antenna rules, so antenna was not judged, as on the core.

## Shift amount mend

At `c9eea1a` the core's `core_pipe.sv` changed (sha256
`96838221f2a4f6a3f3f249197ac28a6e91a35e08c37e991a15b91b59ad8fccb9`), and the
drop's flow synthesis gives the same netlist as before apart from
source-location attributes (md5 `329f31eabffebe44783037ff70ce37c2` without
them, 35,823 cells; `runs/core-start`, Shift amount mend). The frozen start
stands.
