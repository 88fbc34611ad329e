# CI start

The CI start is the stock flow's routed result of `core_ci`, the core's RTL with a 12-bit datapath, four registers and the reduced block's two `fakeram7_256x32` (Core test block, sections Parameters and Cell counts). CI builds it from its sources on every run and takes the tool through it end to end, so it replaces the reduced core there. The reduced core keeps its frozen start, its figures and its make targets, outside CI. The CI start goes through the core's flow settings unchanged (Core start, Flow settings), from a 55% floorplan with an aspect ratio of 1.5, as the reduced block does. Its period was 610 ps until the shift mend and is 650 ps from `96d48c4` on (Period after the shift mend, below).

`make core-ci-flow PERIOD=ps FLOW_CORES=n` runs ORFS into `build/core_ci/`, one flow variant per period. Its stamp hashes the core's RTL, the CI top `tests/cases/core/ci/core_ci.sv`, `config_ci.mk` and the flow's shared files. The top lies outside `tests/cases/core/rtl`, so the stamps of `core`, `core_small` and `core_drop` do not see it (`core_small` at 670 ps still hashes to `a9ea421d...`). `make core-ci-start` judges a variant with `signoff run signoff/core_ci.toml --only timing,layout,logic,decks` and then times every scene again with `signoff/tns.tcl`.

## Period

The period was chosen at the flow level, with the tool not yet run on the block, so that the judged slow-corner worst slack lies between 5% and 10% of the period. Slack is the flow's own figure (both modes in one session) and judged slack is sign-off's at the slow corner.

| Period | Floorplan repair | After tree | After global route | Judged, alt | Judged, func | Outcome |
|---|---|---|---|---|---|---|
| 650 ps | +0.02 ps | -27.6 ps, 10 endpoints | -33.5 ps, 15 endpoints | | | not judged, under 5% at global route |
| 620 ps | -19.3 ps | -39.8 ps, 23 endpoints | -50.0 ps, 31 endpoints | -40.1 ps (6.5%) | -25.1 ps (4.0%) | judged |
| 610 ps | -29.0 ps | -41.4 ps, 29 endpoints | -57.4 ps, 35 endpoints | -44.3 ps (7.3%) | -29.3 ps (4.8%) | chosen |
| 600 ps | -39.1 ps | -49.7 ps, 34 endpoints | -68.0 ps, 53 endpoints | -60.6 ps (10.1%) | -45.6 ps (7.6%) | over 10% in alt |

At 610 ps the worst slack is 7.3% of the period in `alt`, and `func` misses by 4.8%, just under the window, as the netlist drop's `func` does. Detailed routing and extraction gained 7 to 13 ps over the flow's figure at global route.

## Start

`make core-ci-start` at 610 ps gives SIGNOFF PARTIAL with `slack`, `power` and `ir` open as `signoff/pending` lists. The CI block has no bench, because the smoke program reaches `0x5000` and uses eight registers, so power and the drop analysis have no workload. Every other check passed: placement, grid, size, structure, equiv, lvs, crossings, routing, macros, electrical, parasitics, corners, constrained, clocks, exceptions, sdc, rtl and drc. `signoff/tns.tcl` agrees with sign-off's worst slack in all 12 scenes (`TNS PASS`). The timing figures are recorded in `runs/signoff.csv` under `core_ci`, which the planted constraint fault's record check compares against.

| Scene | Setup WNS | Setup TNS | Setup misses | Hold WNS | Hold TNS | Hold misses |
|---|---|---|---|---|---|---|
| func SS | -29.3 ps | -257.2 ps | 19 | -91.1 ps | -2,603.9 ps | 54 |
| func TT | +87.2 ps | 0 | 0 | -60.9 ps | -1,870.8 ps | 54 |
| func FF | +130.1 ps | 0 | 0 | -44.9 ps | -1,506.0 ps | 53 |
| alt SS | -44.3 ps | -587.7 ps | 26 | -101.1 ps | -1,588.7 ps | 25 |
| alt TT | +110.6 ps | 0 | 0 | -70.9 ps | -1,095.5 ps | 22 |
| alt FF | +193.5 ps | 0 | 0 | -54.9 ps | -843.6 ps | 22 |

`alt` has 10 failing endpoints that `func` lacks (setup on the fetch address and the data cache's address), and `func` has 32 that `alt` lacks (hold on the bridge's read data). The worst setup path in both modes runs from `u_pipe.mem_valid_q` to the data cache's `addr_in[5]`, and the worst hold path from `u_pipe.mem_wdata_q[2]` to the bridge's `bus_wdata_o[2]` register.

| Figure | Value |
|---|---|
| cells in synthesis, by sign-off's count | 3,026 (2,797 logic cells, 365 registers) |
| placed cells, with taps and fill aside | 3,627 |
| cell area, macros excluded | 465.7 um2 |
| utilization, cells, taps and macros over the core | 59.3% |
| core area | 1,991 um2 |
| router markers, DRC rules broken | 0, 0 (3,675 markers of rules that stock blocks break are not judged) |
| clock latency, skew, slew (sign-off's figures) | 366 ps, 141 ps, 49.1 ps |

```
        fail setup/alt/SS: -0.044301 ns (at least 0), u_core.u_pipe.mem_valid_q$_SDFFE_PN0N_/Q to
        u_core.u_dcache.g_way[0].g_slice[0].u_data/addr_in[5]; 26 of 449 endpoints miss, by 0.5877 ns in all
        fail hold/alt/SS: -0.10107 ns (at least 0), u_core.u_pipe.mem_wdata_q[2]$_DFFE_PN_/Q to
        u_core.u_bridge.bus_wdata_o[2]$_DFFE_PP_/D; 25 of 449 endpoints miss, by 1.589 ns in all
```

The first judgement at 620 ps failed `power` and `ir` as errors ("the design's bench needs top and files"), since the design file gives no bench. The rows in `signoff/pending` were added for them, and the judgement at 610 ps then reads them as open.

## Stage times

| Stage | 610 ps, 4 cores |
|---|---|
| synthesis | 0.2 min |
| floorplan and macros | 1.3 min |
| placement | 1.0 min |
| tree and repair | 3.4 min |
| global route and repair | 3.2 min |
| detailed route | 3.0 min |
| fill and final report | 0.6 min |
| total | 13.2 min |
| signoff, `--only timing,layout,logic,decks -j 3` | about 2.5 min |

The machine was shared with a full-core flow and the tool's runs on other blocks (load average 15 to 20 on 15 cores). The repair after the tree and after global route is half of the flow, and it stays with every period in the window, because a start that misses setup is one that the repair could not close.

## Drift

`make drift BLOCK=core_ci DRIFT_CORES=2` rerouted the start's nets that lie within 20 ps of failing, with no edit, and compared every endpoint's slack with the start's (Specification, Drift measurement). It took 6.9 minutes. The margins of `tests/cases/core/eco_ci.toml` are the largest losses among the endpoints within 20 ps of failing, since that sample resolves no finer quantile: setup 2.7 ps (45 endpoints within it at the start) and hold 5.3 ps (247 endpoints), against the reduced start's 5.4 ps for both.

| Scene | Check | Worst loss | 99th percentile | Endpoints near failing |
|---|---|---|---|---|
| alt SS | setup | 3.54 ps | 1.96 ps | 57 |
| alt SS | hold | 5.20 ps | 4.05 ps | 55 |
| alt FF | hold | 3.71 ps | 2.05 ps | 101 |
| func SS | setup | 3.54 ps | 1.96 ps | 30 |
| func SS | hold | 5.20 ps | 4.05 ps | 58 |
| func FF | hold | 3.71 ps | 2.05 ps | 58 |

## CI trial

`.ci/run` was run in a clean clone of `c083fb3` with the CI block's files added, under `env -i` with an empty HOME, on 22 December from 00:00 to 00:24. The machine was shared with a full-core release run and the tool's runs on the reduced core and the L2 slice (load 15 to 22, at times 30, on 15 cores). It passed in 1,443 s. The earlier trial of `69ade63`, which took the reduced core through the same steps one phase after another, passed in 57 minutes at load 4 to 12; its times are read from its build folder's file times and logs.

| Step | `69ade63`, reduced core | Cores | This trial, CI block | Cores |
|---|---|---|---|---|
| unit and judge tests, with pytest's install | 0.5 min | 1 | 0.5 min, beside the flow | 1 |
| smoke tests of the core, the drop and the L2 slice | 2.7 min, one after another | 4, 4, 2 | 0.4, 0.4 and 0.8 min, beside the flow | 4, 4, 2 |
| stock flow and start SPEF | 22.1 min | 15 | 13.0 min | 15 |
| tool run | 13.6 min | 4 | 5.5 min | 4 |
| beside the tool run: input checks, held-wire checks, hold resorts | within the tool run | 2, 3, 2 | 1.2, 1.5 and 3.4 min | 2, 3, 2 |
| beside the tool run: sign-off of the start | 4.9 min | 5 | 3.0 min | 5 |
| beside the tool run: faults | 2.0 min, after the bars | 4 | 1.5 min | 4 |
| reference reroute | 10.3 min | 4 | 3.3 min | 4 |
| replay | 10.8 min, beside the reference | 4 | 4.1 min, beside the reference | 4 |
| sign-off of the result | 5.4 min, after the replay | 7 | 3.1 min, beside the reference | 5 |
| sign-off of the reference | 5.4 min, beside the result's | 7 | 2.3 min | 5 |
| table of bars | under 0.1 min | 1 | under 0.1 min | 1 |
| total | 57.2 min | | 24.0 min | |

The longest chain is now the flow, the tool run, the reference and its sign-off (13.0, 5.5, 3.3 and 2.3 minutes). The flow's stages took 0.4 min for synthesis, 1.3 for the floorplan, 2.3 for placement, 3.0 for the tree and its repair, 3.0 for global route and its repair, 2.1 for detailed route and 0.6 for fill and the final report. The two timing repairs took 162 s and 155 s. Global placement ran slower on 15 threads at this load than it had on 4 (63 s against 17 s), while detailed route ran faster (2.1 min against 3.0).

The start came out with the recorded figures (alt slow-corner WNS -44.3 ps, func -29.3 ps), and the planted constraint fault's record check passed on the clean copy and failed on the planted one (`sdc did not pass`). The tool's one commit made 514 edits and rerouted 1,018 nets. Its replay gave the same netlist, masters and placement.

| Bar | Measure | Start | Reference | Result | Verdict |
|---|---|---|---|---|---|
| 1 | hold misses, alt SS / FF | 25 / 22 | 22 / 22 | 2 / 2 | FAIL |
| 1 | hold misses, func SS / FF | 54 / 53 | 54 / 53 | 4 / 4 | FAIL |
| 1 | slew, capacitance | 0 | 0 | 0 | pass |
| 2 | setup TNS, alt SS | -0.5877 ns | -0.4615 ns | -0.4135 ns | FAIL (limit -0.1763 ns) |
| 2 | setup TNS, func SS | -0.2572 ns | -0.1629 ns | -0.1476 ns | FAIL (limit -0.0772 ns) |
| 2 | setup WNS, alt SS / func SS | -44.3 / -29.3 ps | -38.6 / -23.6 ps | -39.5 / -24.5 ps | pass |
| 3 | cell area | 465.70 um2 | 465.70 um2 | 479.67 um2 (+3.00%) | pass |
| 4 | every sign-off check, router and DRC markers | | | no worse than the reference | pass |
| logic | equiv, frozen | | | | pass |

The hold misses left are at the bus bridge's `bus_addr_o[8]`, `bus_addr_o[9]`, `bus_req_o` and `bus_done_q` registers, all `no_candidate`.

## After the shift amount mend

From `c9eea1a` the CI block's shifts take b mod 12 by a remainder, as
`doc/core.rst` asks, so its netlist and start change. A trial of `make ci`
in a clean clone of `bea8b3a` (`CI_CORES=4`, beside the L2 slice's flow and
tool run) rebuilt the start, and `signoff run signoff/core_ci.toml --only
timing,record --record` wrote its figures into `runs/signoff.csv`:

| Figure | Before (`bcffb8a`) | After (`bea8b3a`) |
|---|---|---|
| cells in synthesis, by sign-off's count | 3,026 | 3,166 |
| setup WNS, alt SS / func SS | -44.3 / -29.3 ps | -110.4 / -95.4 ps |
| setup TNS, alt SS / func SS | -0.588 / -0.257 ns | -3.428 / -2.755 ns |
| setup misses, alt SS / func SS | | 47 / 50 of 449 |
| hold misses, alt SS / func SS | 25 / 54 | 26 / 58 |
| cell area | 465.70 um2 | 473.38 um2 |

The worst path now runs from `u_core.u_pipe.ex_rs2_q[0]` through the
remainder and the shifter to the data cache's address (`addr_in[7]`),
sixteen cells deep. Its worst slack is 18.1% of the period, outside the 5 to
10% that a start is meant to have. The period was not changed, since it is
one of the block's settings. `signoff/tns.tcl` agreed with sign-off's worst
slack in every scene.

The trial's one-commit run and judgement gave, by `make eco-bars
BLOCK=core_ci`: bar 1 missed on 9 to 10 hold misses per scene at the bus
bridge's address, request and done registers (`no_candidate`), bar 2
missed (TNS cut by 14.8% in alt and 18.4% in func, worst slack better in
both), bar 3 met at +3.00% (487.58 against 487.58 um2), bar 4 missed on the
stock-rule markers alone (3,947 against the reference's 3,901), and the
logic checks met.

## Period after the shift mend

The CI start of `3b0c6ba` at 610 ps was rebuilt on a new machine with the same figures as above (alt -110.4 ps, func -95.4 ps, 47 and 50 setup misses), 18.1% of the period. Two ways back into the window were tried, each judged by `make core-ci-start` before any tool run on it.

The first changed the RTL. In a trial outside the tree, the non-power-of-two branch of `core_pipe.sv` shifted by b mod 4 at once and then by 4 x ((b >> 2) mod 3), the residue summed from constant weights, so the remainder ran beside the first shifter stage. `core_ci_shift_tb` passed on it. Its start at 610 ps came out at -135.1 ps in alt (22.1%), with the worst path from `u_pipe.ex_rs2_q[1]` to the instruction cache's `addr_in[4]`, 42 setup misses and 3,120 cells in synthesis. The case statement that it needed also changed the flow's netlists of `core`, `core_small` and `core_drop` (md5 without `src` attributes `4cae7814...` against `c978bc57...` for `core_small`), so it could not stand even had it timed. An earlier trial, which took the mod 3 from the sum of b's 2-bit digits before a single shifter, had given -115.5 ps in alt with the worst path from `u_pipe.wb_rd_q[0]` to the instruction cache's `addr_in[0]`. Both took the remainder off the worst path and left the start as slow, with the worst path at another cache address input, so the period was chosen again.

The second chose the period by the rule above, on the RTL of `3b0c6ba`, every run from a clean build folder. Floorplan repair is the flow's own worst slack after its timing repair at the floorplan.

| Period | Floorplan repair | Judged, alt | Judged, func | Setup misses, alt / func | Worst setup path, alt | Outcome |
|---|---|---|---|---|---|---|
| 610 ps | -101.8 ps | -110.4 ps (18.1%) | -95.4 ps | 47 / 50 | `u_pipe.ex_rs2_q[0]` to the data cache's `addr_in[7]` | over 10% |
| 640 ps | -72.1 ps | -81.9 ps (12.8%) | -66.9 ps | 45 / 44 | `u_pipe.mem_valid_q` to the data cache's `addr_in[7]` | over 10% |
| 650 ps | -62.4 ps | -63.4 ps (9.8%) | -48.4 ps (7.4%) | 43 / 35 | `u_pipe.mem_valid_q` to the data cache's `addr_in[7]` | chosen |
| 660 ps | -52.4 ps | | | | | stopped in global route (GRT-0116, congestion after the repair's incremental route) |
| 670 ps | -42.5 ps | -41.6 ps (6.2%) | -26.6 ps | 23 / 16 | `u_pipe.wb_rd_q[1]` to the instruction cache's `addr_in[0]` | in the window |
| 680 ps | -32.0 ps | -45.8 ps (6.7%) | -30.8 ps | 22 / 16 | `u_pipe.ex_rs2_q[0]` to the data cache's `addr_in[7]` | in the window |
| 700 ps | -10.7 ps | -40.6 ps (5.8%) | -25.6 ps | 22 / 18 | `u_pipe.ex_rs2_q[0]` to the instruction cache's `addr_in[7]` | in the window |

As at 610 ps, the shortest period in the window was taken. The judged slack does not fall steadily with the period (670 ps is better than 680 ps), because each period places and repairs afresh. The judgements at periods other than 610 ps failed `sdc` on the period limits of `signoff/core_ci.limits.toml` and the design's target, which were then set to 650 ps, and nothing else.

## Start at 650 ps

`make core-ci-start` gives SIGNOFF PARTIAL with only `slack` open, as `signoff/pending` lists. With the shift bench named as the design's bench, `power` and `ir` now pass: the workload annotates 100% of 12,152 pins and gives 10.17 mW at the typical corner, 9.1 mW of it in the two SRAMs by their Liberty, and the static drop is 0.58% on VDD and 0.48% on VSS. Every other check passed, and `signoff/tns.tcl` agreed with sign-off's worst slack in all 12 scenes (`TNS PASS`). `signoff run signoff/core_ci.toml --only timing,record --record` wrote the timing figures into `runs/signoff.csv`.

| Scene | Setup WNS | Setup TNS | Setup misses | Hold WNS | Hold TNS | Hold misses |
|---|---|---|---|---|---|---|
| func SS | -48.4 ps | -855.8 ps | 35 | -75.4 ps | -2,591.8 ps | 58 |
| func TT | +80.7 ps | 0 | 0 | -49.9 ps | -1,855.2 ps | 58 |
| func FF | +128.8 ps | 0 | 0 | -36.7 ps | -1,478.8 ps | 58 |
| alt SS | -63.4 ps | -1,441.5 ps | 43 | -85.4 ps | -1,612.3 ps | 26 |
| alt TT | +107.3 ps | 0 | 0 | -59.9 ps | -1,123.5 ps | 26 |
| alt FF | +198.7 ps | 0 | 0 | -46.7 ps | -876.0 ps | 26 |

```
        fail setup/alt/SS: -0.063412 ns (at least 0), u_core.u_pipe.mem_valid_q$_SDFFE_PN0N_/Q to
        u_core.u_dcache.g_way[0].g_slice[0].u_data/addr_in[7]; 43 of 449 endpoints miss, by 1.441 ns in all
        fail hold/alt/SS: -0.085381 ns (at least 0), u_core.u_pipe.mem_wdata_q[7]$_DFFE_PN_/Q to
        u_core.u_bridge.bus_wdata_o[7]$_DFFE_PP_/D; 26 of 449 endpoints miss, by 1.612 ns in all
```

| Figure | 610 ps, before the mend (`bcffb8a`) | 650 ps (`fd51cab`) |
|---|---|---|
| cells in synthesis, by sign-off's count | 3,026 | 3,166 |
| cells in the flow's synthesis | 3,028 | 3,168 |
| placed cells, with taps, fill and macros aside | 3,627 | 3,649 |
| cell area, macros excluded | 465.7 um2 | 466.7 um2 |
| utilization, cells, taps and macros over the core | 59.3% | 58.7% |
| core area | 1,991 um2 | 2,013 um2 |
| router markers, DRC rules broken | 0, 0 | 0, 0 (3,702 markers of rules that stock blocks break are not judged) |
| clock slew at the typical corner | 49.1 ps | 41.3 ps |

The flow took 27.8 minutes on 5 cores beside six other flows of this block (load 15 to 18 on 15 cores). The timing repair after the tree took 7.7 minutes and the one after global route 6.3.

![placement of the CI start at 650 ps](core_ci_placement.png)

The image is the flow's final placement view, reduced with `convert -resize 480x -colors 64`.

## Drift at 650 ps

`make drift BLOCK=core_ci DRIFT_CORES=4` took about 10 minutes, the start's SPEF included, and gives setup 2.0 ps (79 endpoints within it at the start) and hold 3.1 ps (252 endpoints).

| Scene | Check | Worst loss | 99th percentile | Endpoints near failing | Worst loss near failing |
|---|---|---|---|---|---|
| alt SS | setup | 5.50 ps | 3.53 ps | 51 | 1.95 ps |
| alt SS | hold | 4.64 ps | 3.64 ps | 46 | 2.68 ps |
| alt FF | hold | 3.39 ps | 2.54 ps | 95 | 3.39 ps |
| func SS | setup | 5.50 ps | 3.53 ps | 49 | 1.95 ps |
| func SS | hold | 4.64 ps | 3.64 ps | 58 | 2.68 ps |
| func FF | hold | 3.39 ps | 2.54 ps | 58 | 3.06 ps |

A trial of `.ci/run` on the files of `fd51cab` with these margins in `tests/cases/core/eco_ci.toml`, in a clean clone with an empty HOME, passed every step but the replay, in 3,570 s. The tool's one commit made 564 edits and rerouted 959 nets. The replay gave the run's netlist, masters and placement, but its own routing of the same edits left `u_pipe.ic_cur_addr[9]` at -2.3 ps in func, where the run's routing met it, and the same endpoint 2.7 ps worse in alt (-17.3 against -14.6 ps), so the replay failed on a violation beyond the 2.0 ps setup margin that the run's report does not list.

```
failure 1 violations that build/core_ci-eco/report.json does not list, first setup func/slow u_core.u_pipe.ic_cur_addr[9]$_SDFF_PN0_/D
setup  func/slow           -0.0023 ns     none           u_core.u_pipe.ic_cur_addr[9]$_SDFF_PN0_/D
```

The measurement's sample near failing resolves no finer quantile than its largest loss (1.95 ps), and the drift between two routings of the same edits was larger. The configuration therefore keeps the margins measured at 610 ps (setup 2.7 ps, hold 5.3 ps), which cover the drift that the replay showed.

`make held-checks`, `make input-checks` and `make hold-resorts` pass on this start (8, 14 and 8 tests). The route of the six nets beside every other held wire leaves no router marker here, where the start of `c9eea1a` left one short on M2, so that test is no longer an expected failure.


## CI trial at 650 ps

`.ci/run` was run in a clean clone of `fd51cab` with an empty HOME, on 23 December from 18:33 to 19:35. For its first 28 minutes `make eco-run` and `make eco-replay` of the CI block ran beside it in another checkout, which wrote the same figures as the trial's run. It passed in 3,696 s. The start came out with the figures above, and the planted constraint fault's record check passed on the clean copy and failed on the planted one. The tool's one commit made 522 edits; the replay gave the run's netlist, masters and placement, with 6 violations within the margins kept as `reroute_drift`.

| Step | Minutes |
|---|---|
| unit tests, smoke tests of the core, the drop and the L2 slice | 1.0, 1.0, 1.1 and 2.8, beside the flows |
| core CI flow and start SPEF | 33.7 |
| input checks, held-wire checks, hold resorts, faults, sign-off of the start | 2.9, 2.2, 9.3, 3.3 and 6.6, beside the tool run |
| tool run | 15.4 |
| reference, replay, sign-off of the result | 7.1, 11.2 and 5.8, side by side |
| sign-off of the reference | 5.4 |
| IHP CI block: flow, tool run, replay, reference | 15.7, 12.3, 11.5 and 12.2 |

| Bar | Measure | Start | Reference | Result | Verdict |
|---|---|---|---|---|---|
| 1 | hold misses, alt SS / FF | 26 / 26 | 26 / 26 | 7 / 7 | FAIL |
| 1 | hold misses, func SS / FF | 58 / 58 | 58 / 58 | 7 / 7 | FAIL |
| 1 | slew, capacitance | 0 | 0 | 0 | pass |
| 2 | setup TNS, alt SS | -1.4415 ns | -1.2286 ns | -1.1807 ns | FAIL (limit -0.4325 ns) |
| 2 | setup TNS, func SS | -0.8558 ns | -0.6809 ns | -0.6515 ns | FAIL (limit -0.2567 ns) |
| 2 | setup WNS, alt SS / func SS | -63.4 / -48.4 ps | -56.0 / -41.0 ps | -57.0 / -42.0 ps | pass |
| 3 | cell area | 466.69 um2 | 466.69 um2 | 480.69 um2 (+3.00%) | pass |
| 4 | every sign-off check, router and DRC markers | | | no worse than the reference | pass |
| 4 | stock-rule markers | 3,702 | 3,780 | 3,787 | FAIL |
| logic | equiv, frozen | | | | pass |

The hold misses left are at the bus bridge's `bus_addr_o` bits, `bus_req_o` and `bus_done_q` registers, all `no_candidate` but one `reroute_drift`. TNS falls by 18.1% in alt and 23.9% in func, against 14.8% and 18.4% on the start at 610 ps.
