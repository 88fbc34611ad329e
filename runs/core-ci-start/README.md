# CI start

The CI start is the stock flow's routed result of `core_ci`, the core's RTL with a 12-bit datapath, four registers and the reduced block's two `fakeram7_256x32` (Core test block, sections Parameters and Cell counts). CI builds it from its sources on every run and takes the tool through it end to end, so it replaces the reduced core there. The reduced core keeps its frozen start, its figures and its make targets, outside CI. The CI start goes through the core's flow settings unchanged (Core start, Flow settings), from a 55% floorplan with an aspect ratio of 1.5, as the reduced block does.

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
