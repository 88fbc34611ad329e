# IHP CI start

The IHP CI start is the stock flow's routed result of `l2_ci`, the L2 slice's reduced configuration (top `l2_small`, one way of 64 sets, 16-bit words, one MSHR) with one `RM_IHPSG13_1P_1024x8_c2_bm_bist` for its tags and one `RM_IHPSG13_1P_1024x16_c2_bm_bist` for its data (L2 slice test block, sections Parameters and Sizes). It keeps both clocks, `clk_core` and `clk_mem`, and the L2's constraints `func.sdc` unchanged, derates included. CI builds it from its sources on every run beside the core's CI block and takes the tool through it end to end, so that one-Vt sizing, the IHP delay cells and IHP extraction are exercised on every change.

The L2 slice's own reduced flow (`config_small.mk`) does not finish. Its I/O script finds an empty pin range on the right edge, because both SRAMs are taller than half of a core this small, and once that is worked around, global routing overflows on Metal5 where the logic between the two rows of SRAMs has to cross them. The CI block goes through the L2's flow settings (`common.mk`: slow and fast corners in repair, a hold margin of 0.05 ns, the tracks, layer adjustments, grid and post-tree repair of the full block) with a floorplan of its own in `config_ci.mk`:

| Setting | Value |
|---|---|
| core utilization | 57% |
| aspect ratio (height over width) | 1.35 |
| SRAM placement | `macros_ci.tcl`, both in one row along the bottom edge, mirrored so that their pins face up, 10 um halo |
| port placement | `io_ci.tcl`, core port on the left edge and memory port on the right, above the SRAMs |

`make l2-ci-flow PERIOD=ps L2_CORES=n` runs ORFS into `build/l2_ci/`, one flow variant per period. Its stamp hashes the L2 RTL, `config_ci.mk`, the flow's shared files and the two scripts above. The frozen L2 start's stamp does not see the new files. `make l2-ci-start` judges a variant with `signoff run signoff/l2_ci.toml --only timing,layout,logic,decks` and times every scene again with `signoff/tns.tcl`.

## Period

The period was chosen with flow runs and sign-off's timing alone, before the tool was run on the final start, so that the judged slow-corner worst slack lies between 5% and 10% of the period. Slack is the flow's own figure and judged slack is sign-off's at the slow corner.

| Period | Utilization set | After tree | After global route | Judged | Outcome |
|---|---|---|---|---|---|
| 9.0 ns | 62% | -1.224 ns | | | stopped, 13.6% after the tree |
| 9.5 ns | 62% | -0.733 ns | -0.910 ns | -0.783 ns (8.2%) | utilization 68.5% after repair |
| 10.0 ns | 62% | -0.305 ns | -0.447 ns | -0.290 ns (2.9%) | under 5% |
| 9.5 ns | 57% | -0.653 ns | -0.769 ns | -0.669 ns (7.0%) | chosen |

The repairs add 27% to the cell area of synthesis (hold buffers, resizing and the tree), so the 62% floorplan ended at 68.5%, and 57% was set to land in the 60 to 65% asked. Every worst path starts at the tag SRAM's read data, whose clock-to-output time at the slow corner is 7.05 ns, about three quarters of the period, and fans out through the tag compare to the valid and dirty bits and the command FIFO's storage. That is why 454 endpoints miss and why the flow's repair could not close them.

## Start

`make l2-ci-start` at 9.5 ns gives SIGNOFF PARTIAL with `slack` open as `signoff/pending` lists. Every other check passed: size, structure, placement, grid, crossings, antenna, equiv, parasitics, corners, electrical, routing, lvs, constrained, clocks, exceptions, sdc, macros, power, rtl, ir and drc. Power and the drop analysis run on `l2_small_tb` with both clocks fixed at the period. `signoff/tns.tcl` agrees with sign-off's worst slack in all 6 scenes (`TNS PASS`). The timing figures are recorded in `runs/signoff.csv` under `l2_ci`.

| Scene | Setup WNS | Setup TNS | Setup misses | Hold WNS | Hold misses |
|---|---|---|---|---|---|
| func slow | -668.6 ps | -238.04 ns | 454 | +80.7 ps | 0 |
| func typical | +3,333.9 ps | 0 | 0 | +26.2 ps | 0 |
| func fast | +4,323.1 ps | 0 | 0 | -18.2 ps | 1 |

```
        fail setup/func/slow_1p08V_125C: -0.66857 ns (at least 0), u_l2.g_tag[0].u_tag.g_macro.u_macro/A_DOUT[0] to
        u_l2.u_ctrl.dirty_q[59]$_DFF_PN0_/D; 454 of 860 endpoints miss, by 238 ns in all
        fail hold/func/fast_1p32V_m40C: -0.018194 ns (at least 0), u_l2.u_ctrl.m_set_q[0][3]$_DFFE_PP_/Q to
        u_l2.g_data[0].u_data.g_macro.u_macro/A_ADDR[5]; 1 of 841 endpoints miss, by 0.01819 ns in all
```

The start has a single hold miss, at the data SRAM's address, and no slew or capacitance miss. The 62% floorplan at the same period had one of each at the data SRAM's pins, and the 57% floorplan cleared them.

| Figure | Value |
|---|---|
| cells in synthesis, by sign-off's count | 4,382 (4,016 logic cells, 803 registers) |
| placed cells, with fill aside | 5,680 |
| cell area, macros excluded | 93,922 um2 |
| macro area | 129,093 um2 |
| utilization, cells and macros over the core | 62.8% |
| core | 513.6 um by 691.7 um, 355,278 um2 |
| router markers, DRC violations | 0, 0 |
| clock latency, skew, slew (sign-off's figures) | 891 ps, 27 ps, 24.8 ps |
| power, IR drop | 11.3 mW, 0.24% |

The multicycle paths from the data SRAMs (two cycles for setup, `func.sdc` lines 52 and 53) are the L2's own and keep its reason. They are covered in this configuration by the same controller assertion that fails any simulation in which a data SRAM is accessed in the cycle after a read, and by the data SRAM model of `l2_small_tb`, which returns a random word in that cycle. Both run in the L2 smoke test on every CI run.

## Stage times

| Stage | 9.5 ns, 4 cores |
|---|---|
| synthesis | under 0.1 min |
| floorplan and placement | 0.3 min |
| tree and repair | 0.8 min |
| global route and repair | 1.6 min |
| detailed route | 1.8 min |
| fill, merge and final report | 0.2 min |
| total | 4.7 min |
| start parasitics, both corners | under 0.1 min |
| sign-off, `--only timing,layout,logic,decks -j 2` | 5.2 min |

The same variant on 2 cores gave a database with the same checksum after fill, in 6.4 minutes.

## Drift

`make drift BLOCK=l2_ci DRIFT_CORES=2` rerouted the 777 signal nets that lie within 20 ps of failing at the start (15% of the wire capacitance), with no edit, and compared every endpoint's slack with the start's (Specification, Drift measurement). It took 5.7 minutes. The margins of `tests/cases/l2/eco_ci.toml` are the largest losses among the endpoints near or below zero at any corner, as for the L2 slice: setup 77.3 ps (454 endpoints) and hold 3.6 ps (3 endpoints at the fast corner). The script's own proposal for hold, 0.2 ps, rests on the single failing endpoint and was not taken.

| Scene | Check | Worst loss | 99th percentile | Endpoints near failing | Worst loss near failing |
|---|---|---|---|---|---|
| func slow | setup | 77.30 ps | 58.83 ps | 454 | 77.30 ps |
| func slow | hold | 25.26 ps | 12.72 ps | 0 | |
| func fast | setup | 24.01 ps | 17.56 ps | 0 | |
| func fast | hold | 6.94 ps | 3.76 ps | 3 | 3.61 ps |

## Tool run

`make eco-run BLOCK=l2_ci` with `tests/cases/l2/eco_ci.toml` (the L2 slice's cells and per-corner extraction settings, the margins above, one physical commit) made 205 edits (188 resizes, 14 pin swaps, 2 clones and one delay cell) and rerouted 461 nets. It took 9.0 minutes on 4 threads at load 20 on 15 cores, 7.7 of them in the commit, whose routing with the other wires held kept 6 markers through its iterations before it ended clean. The reference reroute of the same nets took 8.1 minutes, and the replay of the first run on the 62% floorplan 3.5 minutes, with the same netlist, masters and placement as its run. `make eco-bars BLOCK=l2_ci` then gave:

| Bar | Measure | Start | Reference | Result | Verdict |
|---|---|---|---|---|---|
| 1 | hold misses, fast / slow | 1 / 0 | 1 / 0 | 0 / 0 | pass |
| 1 | slew, capacitance | 0 | 0 | 0 | pass |
| 2 | setup TNS, slow | -238.04 ns | -248.77 ns | -212.15 ns | FAIL (limit -71.41 ns) |
| 2 | setup WNS, slow | -668.6 ps | -679.4 ps | -615.3 ps | pass |
| 3 | cell area | 93,922 um2 | 93,922 um2 | 94,833 um2 (+0.97%) | pass |
| 4 | electrical items | 0 | 0 | 3 | FAIL |
| 4 | every other sign-off check, router and DRC markers | | | no worse than the reference | pass |
| logic | equiv, frozen | | | | pass |

The bar 4 miss is one driver, `place1895/X`, left with 9 loads against the constraints' fanout limit of 8 at every corner, which the reference does not have and the tool's report lists as `no_candidate`. Bar 2 is far off because every failing path starts at the tag SRAM's 7.05 ns read and the tool found moves on the short logic after it for 26 ns of the 238 ns only.

## CI trial

`.ci/run` was run with the IHP CI block in its graph, in a clean clone of `c4f16e9` with these files added, under `env -i` with an empty HOME, from 01:40 to 02:17. The machine was shared with other full-size runs (load 19.7 before the start, 24 to 37 during it, on 15 cores). It passed in 2,199 s. The flow gave the recorded start (the same databases as above after the tree and after detailed routing), the run wrote the same change list as the run above, and its replay gave the same netlist, masters and placement. The table of bars printed `JUDGE FAIL` on bar 2 and bar 4 as above, and on the core's CI block as before.

| Step | Core CI block | IHP CI block |
|---|---|---|
| stock flow and start parasitics | 17.1 min | 7.4 min |
| sign-off of the start | 4.2 min | 2.4 min |
| tool run | 8.7 min | 12.7 min |
| replay | 6.5 min | 14.2 min |
| reference reroute | 5.1 min | 14.6 min |
| sign-off of the result | 4.5 min | 3.6 min |
| sign-off of the reference | 3.5 min | 2.0 min |
| longest chain | 34.4 min (flow, run, reference, its sign-off) | 36.6 min (flow, run, reference, its sign-off) |

The unit tests, the smoke tests, the input and held-wire checks, the hold resorts and the faults took 0.6, 0.6 to 1.0, 1.2, 2.0, 5.0 and 2.0 minutes beside them. The IHP block's chain is now the longest, and its commits are most of it: the run's commit took 11.0 minutes, the replay's 14.0 and the reference's 14.4, each spent in detailed routing with the other wires held, whose last 6 markers stay through the router's capped iterations. The core's flow took 17.1 minutes against 13.0 in the trial before, with the IHP block's flow and run beside it and a heavier load.

## After the reset crossing mends

The L2 RTL changed at `c9eea1a` (the reset crossings, `doc/l2.rst`, Link
and Resets) and at `84227dc` (the gate by which the synchronized core reset
closes the FIFO ports), so the IHP CI block's start changed twice. A trial
of `make ci` in a clean clone of `bea8b3a` (`CI_CORES=4`) rebuilt the first,
and a trial of `.ci/run` in a clean clone of `bbdedf3` with an empty HOME
the second. `signoff run signoff/l2_ci.toml --only timing,record --record`
wrote the second's figures into `runs/signoff.csv`.

| Figure | `3a5fb8a` | `bea8b3a` | `bbdedf3` |
|---|---|---|---|
| cells in synthesis, by sign-off's count | 4,382 | 4,436 | 4,459 |
| setup WNS, slow corner | -668.6 ps (7.0%) | -697.2 ps (7.3%) | -725.9 ps (7.6%) |
| setup TNS, slow corner | -238.0 ns | -224.0 ns | -256.1 ns |
| setup misses | | 454 of 863 | 454 of 863 |
| hold misses, fast corner | 1 | 4 | 1 |
| slew pins over, slow corner | 0 | 4, at the data SRAM's `A_MEN` and `A_REN` | 0 |

`signoff/tns.tcl` agreed with sign-off's worst slack in every scene of both.
On the start of `bbdedf3`, `make l2-reset-gate BLOCK=l2_ci STAGE=start`
timed 262 endpoints of the FIFOs' kept pointers and storage from
`u_ctrl_rst_sync.q`, 7 bits of each FIFO's pointer among them, with worst
setup slack +7.216 ns and worst hold slack +0.870 ns at the slow corner and
+0.328 ns of hold at the fast corner (`RESET GATE PASS`), and the same on
the result.

Both trials' runs and judgements met bars 1, 3 and 4 and the logic checks
and missed bar 2. In the second, slow-corner TNS went from -256.1 to
-249.8 ns (2.4%) and worst slack from -0.726 to -0.731 ns, where the
reference gives -256.0 and -0.727; in the first, from -224.0 to -231.7 ns
and from -0.697 to -0.723 ns.
