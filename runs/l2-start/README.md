# L2 start

The start is the stock flow's routed result of the L2 slice, judged by sign-off in its one mode at the slow, typical and fast corners. The ECO tool will be measured against it, so it is made with every repair step of the flow switched on (sizing, buffering, hold repair, both corners) and is never weakened afterwards. The floorplan and its arithmetic are in the specification, section Floorplan and flow.

`make l2-flow` runs ORFS to `6_final` under `build/l2/`, one flow variant per period (`p11600` for 11.6 ns), and keeps every stage's database. `make l2-grt` stops after global routing, for period experiments. A stamp beside each variant holds a hash of the RTL, the flow's SDC, hooks and configuration, and the period, and a changed stamp clears the variant once before the flow runs again. `make l2-start` judges the result with `signoff run signoff/l2.toml --only timing,layout,logic,decks` and then times every scene again with `signoff/tns.tcl`. `make l2-start-spef` extracts the start's parasitics for the tool, one file a corner, with the kit's rules and sign-off's 12% spread of capacitance. `PERIOD=ps` overrides the period and `L2_CORES` the cores (4 by default).

## Judgement

The start is `l2` at 11.6 ns, from the RTL of `ab7e017` and the flow files of `33afb65` (stamp `31fd23c9...`). It was first routed in the session that wrote the flow, and its sign-off was cut short there. The machine was then replaced and `build/` lost, so `make l2-start L2_CORES=4` ran the flow again from the same files, with the same stamp, and judged it into `build/signoff-l2-start-p11600` (code of `72159ea`). Every figure that the first run had reached came out the same. Sign-off ends with SIGNOFF FAIL, with `slack` and `electrical` open (on the pending list) and `power` and `ir` failed, which stopped `make l2-start` before its tns script. `SIGNOFF_OUT=build/signoff-l2-start-p11600 sta -no_init -exit signoff/tns.tcl` was then run by hand and agrees with sign-off's worst slack in all six scenes (`TNS PASS`). `make l2-start-spef` extracted the start's parasitics (`start_slow.spef`, `start_fast.spef`).

`power` and `ir` failed because the bench's default run lets both clocks drift (5.135 and 4.228 ns at `+seed=1`), and sign-off wants the workload at the signed-off period. `signoff/l2.toml` now reads power from the run `seed=1 +fixed_clocks`, which holds both clocks at the period, and `signoff run signoff/l2.toml --only power,ir` on the same start (`build/signoff-l2-power-p11600`) passed both: 63.2 mW, and the static drop within its limit with ideal supplies on the TopMetal2 pins. That change touches the judge alone, not the start.

| Check | Result |
|---|---|
| slack | open, as a start is meant to be: setup at the slow corner, hold at every corner (below) |
| electrical | open: 5 slew and 16 capacitance pins over at the slow corner, 6 and 5 capacitance pins at the typical and fast corners |
| power, ir | passed with the fixed-clock workload (separate run); failed in the main run with the drifting one |
| size, placement, structure, antenna, crossings, grid, parasitics, corners, macros, equiv, clocks, constrained, exceptions, sdc, routing, lvs, rtl, drc | passed |

| Scene | Setup WNS | Setup TNS | Setup misses | Hold WNS | Hold TNS | Hold misses |
|---|---|---|---|---|---|---|
| func slow | -878.3 ps | -2,052.2 ns | 4,238 of 5,623 | -190.4 ps | -1.939 ns | 25 of 5,604 |
| func typical | +3,582.5 ps | 0 | 0 | -109.7 ps | -1.487 ns | 28 of 5,604 |
| func fast | +4,822.7 ps | 0 | 0 | -97.2 ps | -1.793 ns | 42 of 5,604 |

| Figure | Start |
|---|---|
| cells in synthesis, by sign-off's count | 43,290, of which 32,800 logic cells and 5,317 registers |
| placed cells | 44,148 |
| cell area, macros excluded | 663,873 um2 |
| macro area (8 SRAMs) | 1,313,834 um2 |
| utilization | 63.9% of a 2,236.3 by 1,383.5 um core |
| clock latency, skew, slew | 2.122 ns (core clock, slow corner; memory clock 0.983 ns), 176 ps, 66.5 ps |
| router markers, drc violations | 0, 0 |
| power at the fixed-clock workload | 63.2 mW |
| wire length | 2,250 mm (Metal2 493, Metal3 810, Metal4 329, Metal5 618) |

Setup passed at the typical and fast corners, where the table is empty. The slow-corner worst slack is 7.6% of the period, inside the 5 to 10% window, although the flow's own figure after global routing was -0.034 ns: the flow times with the platform's RC estimates, and sign-off extracts with the kit's rules and 12% more capacitance at the slow corner. Nearly every core-domain endpoint misses setup by a little, since the valid, dirty and MSHR registers sit behind one shared cone. The hold misses are all at SRAM data inputs, which need about 0.3 ns of hold. The worst setup path runs from the lookup stage's set to the eviction's refill tag:

```
Startpoint: u_ctrl.l_set_q[5]$_DFFE_PP_
Endpoint: u_ctrl.ev_refill_tag_q[0]$_DFFE_PP_
                                       14.2330   data arrival time
                             -0.1500   13.4621   clock uncertainty
                             -0.2124   13.3547   library setup time
                                       -0.8783   slack (VIOLATED)
```

The electrical misses are output port buffers that drive long wires to the ports (`output3790/X`, 405 fF against 300 fF, and 2.553 ns of slew against 2.507 ns) and data SRAM read data pins (`A_DOUT[8]` of `g_data[3]`, 81 fF against the macro's 64 fF).

The flow's own figures at each stage:

| Stage | Cells | Cell area | Utilization | Worst setup slack (flow) |
|---|---|---|---|---|
| synthesis | 43,298, of which 10,447 buffers, 2 ties and 8 macros | 655,562 um2 | | |
| floorplan, the mapper's buffers removed | 36,393 | 540,838 um2 | 59.95% | |
| placement and its repair | 42,722 | 608,633 um2 | 62.14% | |
| clock tree, before repair | | | | -3.714 ns, 4,259 failing endpoints |
| clock tree, repair | | | | -0.223 ns (1.9% of the period), 653 failing endpoints, end TNS -54.6 ns; hold met (+0.056 ns) |
| global route, before repair | | | | -0.643 ns, 3,944 failing endpoints |
| global route, repair | | | | -0.034 ns (0.3% of the period), 25 failing endpoints, end TNS -0.3 ns; hold met (+0.051 ns, 29 hold buffers) |
| detailed route, fill, final | 44,148 | 663,873 um2 | 63.92% | |

Synthesis gives 32,841 logic cells (buffers, ties and macros aside) and 5,317 flip-flops, against about 25,000 cells planned. Cell area excludes the eight SRAMs (1,313,834 um2), and utilization counts cells and macros over the core of 3,093,904 um2 (2,236.3 by 1,383.5 um), as sign-off counts it.

The repair after the tree at 11.6 ns stalled for a long time on `u_ctrl.dirty_q[233]` and its neighbours, the valid and dirty bits that one decoded write enable reaches, and ended after 40.5 minutes with the command FIFO's storage as the worst endpoint:

```
   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.714 |    -2664.5 |   -11255.9 |   4259 | u_cmd_fifo.mem_q[1][45]$_DFFE_PP_/D
     570* |       3 |     253 |       62 |      0 |    58 |    +0.1% |   -0.281 |      -22.1 |      -53.3 |   4259 | u_ctrl.dirty_q[233]$_DFF_PN0_/D
    1030* |       3 |     241 |       60 |      0 |    58 |    +0.1% |   -0.281 |      -22.4 |      -82.0 |   4259 | u_ctrl.dirty_q[233]$_DFF_PN0_/D
    final |       3 |     283 |       60 |      0 |    60 |    +0.1% |   -0.223 |      -22.2 |      -54.6 |    653 | u_cmd_fifo.mem_q[4][26]$_DFFE_PP_
[INFO RSZ-0051] Resized 283 instances: 283 up, 0 up match, 0 down, 0 VT
[WARNING RSZ-0062] Unable to repair all setup violations.
[INFO RSZ-0032] Inserted 76 hold buffers.
```

| Stage | First run, 4 cores | Rebuild, 4 cores |
|---|---|---|
| synthesis | 1.3 min | 1.6 min |
| floorplan and macros | 0.2 min | 0.2 min |
| placement | 5.7 min (global placement 4.7) | 3.8 min |
| clock tree and repair | 40.5 min | 27.6 min |
| global route and repair | 29.4 min | 26.9 min |
| detailed route, with one round of antenna repair | 25.0 min | 29.0 min |
| fill, GDS and final report | 2.3 min | 2.1 min |
| total | 106 min | 91 min |
| sign-off, `--only timing,layout,logic,decks -j 4` | | 40 min (drc 37, rtl 32, the rest under 18) |
| `signoff/tns.tcl`, 6 scenes | | 5 min |

Both ran beside other flows and runs (the rebuild beside the full core's flow and tool runs, load 14 to 20 on 15 cores).

Before routing, sign-off was run on the placement of this run (`3_place.odb`) for the checks that need no routing: `structure`, `crossings` and `macros` passed, and `grid` failed only on the supply pins of the 12,658 cells that repair added after the grid was built, which the flow's final report stage connects before it writes `6_final.odb`. Its early run (`--early`) on an earlier placement passed `constrained` and `exceptions`, and `sdc` failed only on the limits, which then named another period. Global routing ended with no overflow, using 22.5% of the routing resources (23.7% on the first 11.6 ns run).

On 2 cores the first 11.6 ns run took 25.0 min for the tree and its repair and 14.7 min for global routing and its repair. Detailed routing ended with no violation after one round of antenna repair (8 antenna violations found).

![placement of the 11.6 ns run](l2_placement.png)

The image is the flow's final placement view of the 11.6 ns run, reduced with `convert -resize 540x540 -colors 64`. The SRAMs stand as outlines along the top and bottom edges, the ports (green) on the left and right edges, and the logic fills the band between the rows.

## Period

The period is chosen so that the stock result's derated slow-corner worst slack lies between 5% and 10% of the period. Every run below used the final constraints unless the table says otherwise. Slack is the flow's own figure with both corners in one session, and no run was judged.

| Period | RTL | After the tree, repaired | After global route, repaired | Outcome |
|---|---|---|---|---|
| 10.0 ns | a draft before `e181688`, with one-cycle data SRAM reads | -3.83 ns before repair, -2.06 ns after 110 passes, 4,318 failing endpoints | | stopped, too tight |
| 12.5 ns | `e181688`, no multicycle yet | -0.049 ns after 411 passes, the worst on a data SRAM to command FIFO path | | stopped for the multicycle |
| 14.0 ns | `e181688`, no multicycle yet | +0.080 ns (11 upsizes, 5 buffers) | | stopped, far from the limit |
| 11.0 ns | `e181688` | -0.721 ns after 1,370 passes and 75 min, end TNS -2,229 ns, still running | | stopped, since the repair would not end within the session |
| 11.6 ns | `e181688` | +0.010 ns (331 upsizes, 77 buffers, 82 hold buffers, 25 min) | -0.536 ns before repair, +0.003 ns after it (15 min) | lost in detailed routing when the RTL changed |
| 11.6 ns | `ab7e017` | -0.223 ns, 653 failing endpoints, end TNS -54.6 ns (40.5 min) | -0.643 ns before repair, -0.034 ns and 25 failing endpoints after it (29.4 min) | judged -0.878 ns (7.6%), the start |

At 11.0 ns, which would put a stock result inside the window, the repair after the tree stalls at about -0.64 ns on thousands of valid, dirty and MSHR endpoints behind one shared cone, and each of them takes its own passes. The full flow would then take well over a working session, so the start was moved to 11.6 ns, where the first run closed setup at the tree and at global routing. The flow read that start as almost closed, but sign-off, with extracted parasitics, reads it at -0.878 ns, 7.6% of the period.

## Shake-out

The flow was first run on a stub with the block's clocks and SRAMs, then on the RTL. Each failure below stopped a run or would have weakened the start, and each fix is in the committed flow.

- Ports placed by default landed among the SRAM rows, and a stub with the block's SRAMs overflowed global routing at the 70 um channels of the bottom row. The ports now stand on the left and right edges between the macros that touch them (`io.tcl`).
- On a stub of the reduced block, two 336 um tall SRAMs stacked in one column of a square core overlapped (MPL-0041). The bottom row is now filled from the right, so tall macros face short ones.
- `get_ports {core_req_*}` also took `core_req_ready`, an output. The flow only warned (STA-0440), but sign-off's early run refused to read the SDC. The core inputs are now named one by one.
- Synthesis kept one flip-flop for the top bit of the refill FIFO's Gray read pointer and of its binary count (`u_rsp_fifo.rd_bin_q[3]`), so a bound written from `rd_gray_q` left that bit unbounded and hold-checked. Sign-off's crossing check on a trial listed it as unlisted. The pointer and link bounds now run from the other clock to each synchronizer's first flip-flop, and `signoff/l2.toml` names the merged bit.
- The data SRAM's slow-corner access of 8.89 ns would have set the period on paths that no sizing shortens. The RTL now reads the data SRAMs over two cycles (`e181688`), and the SDC gives those paths two cycles.
- The stage reports took five minutes each at full size, so the flow skips them (`SKIP_REPORT_METRICS`). The repair tables in the logs give the slack at each stage.
- The 11.6 ns run from `e181688` was resumed with more cores after the RTL had changed at `73de76b` and `ab7e017`. The stamp saw the new RTL and cleared the variant, as it should, and two hours of flow were lost. Nothing but care guards a resume against this.

## Frozen files

These are the inputs of the judged start. Its stamp `31fd23c9...` hashes the RTL, the SDC, the flow's hooks and configuration and the period, and the rebuild found the same stamp. The start is frozen from this record on: no RTL, constraint, flow setting or period of the L2 slice changes before the tool's runs on it. `signoff/l2.toml` differs from the file that judged the first run only in its `[power]` workload.

| File | sha256 |
|---|---|
| `tests/cases/l2/rtl/l2.sv` | `c54d147a0831196f421e560def0e1b2c48119a9b7dec2fab86e5ab189ad28671` |
| `tests/cases/l2/rtl/l2_ctrl.sv` | `3dedc899c692f4d9885247302850b30ebd46fabcb64affdf05df313fbffca00a` |
| `tests/cases/l2/rtl/l2_fifo.sv` | `3005ef6b1b57aecf8797b48fce21c3da6c58c8b84cda373568a6011bf9b1de18` |
| `tests/cases/l2/rtl/l2_mem.sv` | `64e7cc65d3bdeca94c0a5608a5213e5b7ad5d7533b9fe8f4bb785460631bdfaf` |
| `tests/cases/l2/rtl/l2_ram.sv` | `53f9823275c39827d199a64ef40e07125a806361773d4dce63032a6a59dab292` |
| `tests/cases/l2/rtl/l2_reset_sync.sv` | `0db961f516ca2a70e574cf92895519e1e6e98c9e300deb8d9ecaedba60b2aaea` |
| `tests/cases/l2/rtl/l2_small.sv` | `28ec4b52c979e4c540db28d54ce87c9649e70471c4676bbd6aad75dc1b8862af` |
| `tests/cases/l2/rtl/l2_sync.sv` | `d65ec6eaa7b44b14812846067d0355cf7c4e6b17c7f2cd655bc44662b07cf625` |
| `tests/cases/l2/flow/func.sdc` | `97cfc27ffcff4b5ac8627e13b5e829f8436356ccc6cc57f9a23bcdde7897966d` |
| `tests/cases/l2/flow/common.mk` | `e0f63b0cc56a9f81a3a5ee35fa51362b6378d825cf2016095943a610419fe2c6` |
| `tests/cases/l2/flow/config.mk` | `625866c868bd2ed6bf2ec26dc9d3aca915ad9a00a0447094393af747f633923b` |
| `tests/cases/l2/flow/tracks.tcl` | `b308a847e9df9a607a36379649cd8cc34f96e3edeb53e4fe252c6e2d66af4293` |
| `tests/cases/l2/flow/fastroute.tcl` | `6e019cb6d7d39e702c74fbf496a955beac0d825144adabe6a27963e19c5d2c72` |
| `tests/cases/l2/flow/macros.tcl` | `f74d5a9dc7bc9217a6cc3583a2d31f615ab02e87f05e01c342cdb5fd7a815cc5` |
| `tests/cases/l2/flow/tapcell.tcl` | `334dae478462f52c2429df5e4170959beb6b6647ad5fe2dc3e91469ab1736d8f` |
| `tests/cases/l2/flow/pdn.tcl` | `cf79c133c6ccfcf10628c5e2807f32674142ff7b1508f7180068cb8ad27094bb` |
| `tests/cases/l2/flow/io.tcl` | `8ca3185d0682f2d2e17b46185283d9e605f1baca3669471b1ca7c7b2d59e312c` |
| `tests/cases/l2/flow/post_cts.tcl` | `bb1d903514455c86b4426f15ecd3a37251c20529a93e9edd219c95c3ce103b78` |
| `mk/l2.mk` | `bfb87d0d62a6ac8ad43dbbd3437c5c0b75527654cb73aee8ec5d065ff1eb15ff` |
| `signoff/l2.toml` | `1c0d9866de809bd863d8ae044c534697126ddac50b8ecabb15378554d4c53b0f` |
| `tests/cases/l2/design.json` | `b952e4eb2cda25ed5991adccd4cbdf29a2add2b69c8aaf61122a67e41656b1a2` |
| `signoff/l2.limits.toml` | `3becb5733aab4f70fb44241bc40a3a2973a8a919acc547f3f683ebf14ae99b93` |

## Not done or not checked

- The period was chosen on the flow's own figures, which read the 11.6 ns start as almost closed, while sign-off reads -0.878 ns (7.6%). The window is met by sign-off's figure, but only one period was judged, and the flow's figures proved no guide to sign-off's on this kit.
- The flow reported hold met at the tree and at global routing, while sign-off finds 25 to 42 hold misses at SRAM data inputs, and slew and capacitance misses that the flow's repair did not see. Why the flow's hold margin of 50 ps did not cover them was not examined.
- The synthesis gives 32,800 logic cells by sign-off's count (32,841 in the flow's), against about 25,000 planned. No logic was added or cut.
- The reduced block (`make l2-small-flow`) has not been run on the RTL, only a stub of it to global routing, and there is no `signoff/l2_small.toml`. Its settings (`CORE_UTILIZATION = 60`, a square core) are only sketched.
- Of sign-off's `function` group only `bench` was run (`signoff run signoff/l2.toml --only bench`, `build/signoff-l2-bench`): it passed 5 of 5 items in 22 s, with 4,906 requests accepted and 4,875 answered. Gate-level simulation, coverage and mutants of the L2 RTL are not judged.
- `tests/cases/l2/flow/extract.tcl` does not change the SPEF's divider for names that hold a slash, which the flat L2 netlist does not have.
- No run configuration of the tool exists for the L2 slice yet, and its drift margins are not measured.

## Setup breakdown of the start

The failing setup of the start at the slow corner was broken down with `signoff/setup_cones.py`, which reads the run configuration, times the scene in one OpenROAD session through `signoff/setup_cones.tcl` with sign-off's analysis settings, and aggregates the worst path of every failing endpoint. Both scripts were run from a working tree at `0a30f75` before either was committed (sha256 `c0acdec0e2cd...` for the Tcl script, `d9811c9f3bfb...` for the formatter):

```
python3 signoff/setup_cones.py tests/cases/l2/eco.toml --threads 4 \
    --keep /var/cache/delphinium/cones/final/table.tsv --signoff build/signoff-l2-start-p11600
```

The run took 169 s on 4 threads, at a load of 14 to 18 on 15 cores. Reading and timing the block took 13 s, walking the 4,238 worst paths and their nets 12 s, trying the other allowed masters of all 10,607 cells on them 57 s, and the greedy sizing passes 82 s. The scene's figures are sign-off's, WNS -0.8783 ns and TNS -2052.2004 ns over 4,238 failing endpoints, and the failing endpoints are the same ones, each within 1 ps of sign-off's slack.

### Where the failing endpoints sit

4,231 of the 4,238 failing worst paths start at one register, bit 5 of the lookup stage's set index (`u_ctrl.l_set_q`). From there each path runs through the lookup decision (L2 slice test block, Pipeline). The set index is decoded and selects the set's valid bits and replacement pointer, every MSHR's busy bit, set and way are compared with it to find the reserved ways, the victim is chosen and its dirty bit selected, the command FIFO's room is checked, and the allocate decision then fans out to the write enables of the registers in the table below. A fanin trace of the worst path's cells, in a separate session on the same inputs, shows which registers enter this shared cone: `valid_q`, `next_way_q`, `m_busy_q`, `m_set_q`, `m_way_q` and `dirty_q` along the path, the command FIFO's `wr_bin_q` and synchronized read pointer at the room check, and `l_tag_q`, `m_tag_q` and the tag SRAMs at the allocate gate. The other seven failing endpoints are `dirty_q` bits reached from tag SRAM read data, whose clock-to-output alone is 5.64 ns. No path from data SRAM read data fails, nor any crossing bounded by `set_max_delay`. The command FIFO's 751 failing endpoints are on its write side and fail through the same allocate decision.

| Endpoints (in `u_ctrl` unless named) | Worst path starts at | Failing | Worst slack | Total slack |
|---|---|---|---|---|
| line state (`valid_q`, `dirty_q`, `next_way_q`) | `l_set_q[5]` | 2,553 | -808.4 ps | -1,159.278 ns |
| MSHRs (`m_wdata_q`, `m_tag_q`, `m_wmask_q`, `m_set_q`, `m_id_q`, `m_word_q`, `m_way_q`, `m_write_q`, `m_busy_q`, `m_tail_q`) | `l_set_q[5]` | 873 | -796.5 ps | -432.406 ns |
| command FIFO write side (`u_cmd_fifo.mem_q`, `wr_gray_q`, `wr_bin_q`) | `l_set_q[5]` | 751 | -769.2 ps | -418.120 ns |
| eviction engine (`ev_refill_tag_q`, `ev_tag_q`, `ev_set_q`, `ev_reads_q`, `ev_way_q`, `ev_busy_q`) | `l_set_q[5]` | 52 | -878.3 ps | -38.745 ns |
| lookup stage (`l_valid_q`, `l_fresh_q`) | `l_set_q[5]` | 2 | -620.5 ps | -1.119 ns |
| `dirty_q` | tag SRAM read data | 7 | -430.6 ps | -2.532 ns |
| any | data SRAM read data, or a crossing | 0 | | |

Every bit of `valid_q`, `dirty_q`, `next_way_q`, `m_wdata_q`, `m_tag_q` and `u_cmd_fifo.mem_q` fails. The formatter's endpoint groups begin:

```
endpoint                endpoints  worst_ps  total_ns
u_ctrl.valid_q               1024    -808.4  -456.461
u_ctrl.dirty_q               1024    -776.7  -452.520
u_cmd_fifo.mem_q              744    -769.2  -415.700
u_ctrl.m_wdata_q              512    -796.5  -257.512
u_ctrl.next_way_q             512    -764.8  -252.830
u_ctrl.m_tag_q                152    -677.1   -70.541
```

### What the paths are made of

| Figure per failing worst path | Min | Median | Max |
|---|---|---|---|
| stages (cell arcs, clock-to-output included) | 17 | 55 | 57 |
| cell delay | 10.849 ns | 11.284 ns | 11.735 ns |
| wire delay | 0.150 ns | 0.306 ns | 0.418 ns |
| cell share of the data path | 96.4% | 97.4% | 98.7% |
| clock term (capture latency and pessimism removal less launch latency) | -190.0 ps | -132.9 ps | +0.1 ps |
| stages in the 47 cells on at least half of the failing paths | 0 | 47 | 47 |
| delay in those 47 cells | 0 | 10.332 ns | 10.332 ns |
| distance from cell to cell, summed along the path | 2.74 mm | 4.53 mm | 5.69 mm |
| distance from the first cell to the last | 23 um | 628 um | 2,039 um |

The delay is in the cells, but the cells are slow because of the wire they drive. The median path travels 4.5 mm from cell to cell to cover 0.63 mm, and on its shared part single and double strength gates drive 50 to 90 fF of wire and buffers up to 143 fF. The 129 nets longer than 200 um on failing paths take 5.4 ns of the average path's 11.6 ns in their drivers and wires. No net on a failing path has a fanout above the limit of 8, and only two have more than 100 ps of wire delay (`net16901` and `net16307`, 1,199 and 884 um on `sg13g2_buf_16`). The median failing path spends 10.3 ns in the shared cells before about 1 ns of its own logic, so the total negative slack is set by one cone. The clock term costs 133 ps at the median, because the clock of `l_set_q[5]` arrives later than that of the registers it reaches.

The cells on the most failing paths, with the stage on the worst of them, are below (the first ten, then the four largest gains among the cells on 4,110 paths). Delay, slews and the fastest master's delay are in ps, load in fF and wire in um. The fastest master is the allowed master of the same function with the shortest delay at the same input slew and load, and its worth sums over the cell's failing paths the slack it gives back, less what the driver and wire lose to the larger input pin, with each path capped at its own slack. A dash marks a cell whose master is already the fastest, and none a master that the library has in one size only. The worths overlap and do not add.

| Instance | Master | Paths | Delay | Load | Fanout | Slew in, out | Wire | Fastest master | Its delay | Worth |
|---|---|---|---|---|---|---|---|---|---|---|
| `_39565_` | `sg13g2_inv_1` | 4,231 | 798.5 | 76.3 | 3 | 892.5, 561.2 | 373 | `sg13g2_inv_16` | 178.7 | 1,022.1 ns |
| `_38460_` | `sg13g2_nor2_1` | 4,231 | 794.6 | 69.2 | 2 | 208.2, 892.3 | 231 | `sg13g2_nor2_2` | 465.0 | 1,329.1 ns |
| `place20336` | `sg13g2_buf_2` | 4,231 | 525.9 | 118.1 | 8 | 561.8, 312.1 | 486 | `sg13g2_buf_16` | 321.2 | 569.0 ns |
| `u_ctrl.l_set_q[5]` | `sg13g2_dfrbpq_1` | 4,231 | 419.2 | 40.3 | 5 | 38.3, 208.2 | 144 | `sg13g2_dfrbpq_2` | 370.1 | 207.8 ns |
| `_42702_` | `sg13g2_a21oi_2` | 4,231 | 365.1 | 59.5 | 2 | 67.4, 406.7 | 230 | - | | 0 |
| `_47189_` | `sg13g2_nand2_2` | 4,231 | 352.3 | 67.1 | 2 | 144.1, 473.4 | 283 | - | | 0 |
| `_43785_` | `sg13g2_nand3_1` | 4,231 | 242.0 | 13.5 | 2 | 64.0, 214.8 | 33 | none | | |
| `_43829_` | `sg13g2_nor2_2` | 4,231 | 234.5 | 36.9 | 3 | 46.3, 254.3 | 118 | - | | 0 |
| `place20335` | `sg13g2_buf_1` | 4,231 | 229.6 | 9.4 | 2 | 312.3, 67.4 | 7 | `sg13g2_buf_16` | 227.7 | -113.2 ns |
| `_42910_` | `sg13g2_nor2_2` | 4,231 | 205.6 | 80.8 | 3 | 53.1, 217.6 | 338 | - | | 0 |
| `_44208_` | `sg13g2_nor2_1` | 4,110 | 518.9 | 46.3 | 1 | 88.3, 658.3 | 147 | `sg13g2_nor2_2` | 297.2 | 856.2 ns |
| `rebuffer22324` | `sg13g2_buf_4` | 4,110 | 305.2 | 125.8 | 4 | 98.7, 213.5 | 478 | `sg13g2_buf_16` | 160.9 | 555.0 ns |
| `place17520` | `sg13g2_buf_2` | 4,110 | 267.5 | 62.2 | 4 | 105.7, 169.3 | 211 | `sg13g2_buf_16` | 159.4 | 404.9 ns |
| `place17525` | `sg13g2_buf_4` | 4,110 | 248.3 | 118.2 | 8 | 81.0, 166.1 | 480 | `sg13g2_buf_16` | 156.2 | 360.5 ns |

The greedy passes change the masters of the 40 most shared cells in the session, keep each change that lowers the scene's TNS, and put every cell back afterwards:

| Pass | Instance | Change | WNS after | TNS after |
|---|---|---|---|---|
| 1 | `u_ctrl.l_set_q[5]` | `sg13g2_dfrbpq_1` to `sg13g2_dfrbpq_2` | -0.8157 ns | -1,788.135 ns |
| 1 | `_38460_` | `sg13g2_nor2_1` to `sg13g2_nor2_2` | -0.6730 ns | -1,386.109 ns |
| 1 | `rebuffer22911` | `sg13g2_buf_4` to `sg13g2_buf_8` | -0.6643 ns | -1,349.570 ns |
| 1 | `rebuffer22324` | `sg13g2_buf_4` to `sg13g2_buf_8` | -0.6439 ns | -1,266.530 ns |
| 1 | `place17525` | `sg13g2_buf_4` to `sg13g2_buf_16` | -0.6439 ns | -1,266.523 ns |
| 1 | `place17521` | `sg13g2_buf_8` to `sg13g2_buf_16` | -0.6439 ns | -1,266.487 ns |
| 1 | `place17520` | `sg13g2_buf_2` to `sg13g2_buf_16` | -0.6386 ns | -1,245.133 ns |
| 2 | `_42705_` | `sg13g2_nand2_2` to `sg13g2_nand2_1` | -0.6380 ns | -1,242.736 ns |
| 2 | `rebuffer22911` | back to `sg13g2_buf_4` | -0.6136 ns | -1,094.515 ns |
| 2 | `rebuffer22324` | back to `sg13g2_buf_4` | -0.6136 ns | -1,094.488 ns |
| 2 | `_43942_` | `sg13g2_nand2_2` to `sg13g2_nand2_1` | -0.6136 ns | -1,094.478 ns |

| Figure | Start | After the greedy passes, in the session |
|---|---|---|
| WNS | -0.8783 ns | -0.6136 ns |
| TNS | -2,052.200 ns | -1,094.478 ns |
| failing endpoints | 4,238 | 4,158 |
| cell area | 663,873 um2 | +87 um2 |

### Moves that carry the TNS

Sizing the weak drivers of the set-index decode carries the most for the least area. The first two changes of the greedy passes, `l_set_q[5]` to `sg13g2_dfrbpq_2` and `_38460_` to `sg13g2_nor2_2`, cut TNS by 666 ns. The seven cells that end with another master cut it by 47% for 87 um2, and the two buffers that went to `sg13g2_buf_8` and back show how the best master of one cell moves with its neighbours'. The passes stop there because the endpoints' next paths take over, and after them 4,111 endpoints fail from `l_set_q[1]`. Each of the eight set-index bits has its own predecode gates and buffers driving 35 to 140 fF of wire, and the worst slacks at the bits' outputs run from -0.296 to -0.878 ns (bits 5, 4, 1 and 0 the worst), as read in a separate session on the same inputs. Of those cells only bit 5's lie on a current worst path, so neither this breakdown nor a repair that reads worst paths alone sees the others until bit 5's branch is fixed. Sizing must therefore take the decode of all eight bits together, and then the chain after the branches merge (`_44208_`, `rebuffer22324`, `place17520`, `place17525`).

Several gates of the shared part already have the library's largest drive for their function, such as `_42702_` (`sg13g2_a21oi_2`, 60 fF over 230 um), `_47189_` (`sg13g2_nand2_2`, 67 fF over 283 um) and `_42910_` (`sg13g2_nor2_2`, 81 fF over 338 um). Their delay falls only with a buffer after them or a shorter wire. Repeaters belong on the long nets of the shared part and its fan-out, mainly `net20335` (486 um on a `sg13g2_buf_2` with 8 loads), `net17528` (713 um), `net17165` (837 um) and `net16901` (1,199 um, with 116 ps of wire delay on 751 command FIFO paths). Relocating the 47 shared cells closer together would shorten the wires that make most of their delay, and the whole cone would gain at once, but it needs legal sites near them and a reroute. The clock term would give back up to about 0.13 ns on most failing endpoints, but the tool has no move that changes clock arrival. Moves at the endpoints carry little, since each adds only about 1 ns of its own logic. The fastest master is not always a gain either, and `sg13g2_buf_16` loses 45 to 113 ns at `place20335`, `place18578` and `rebuffer22911`, because its larger input slows the driver.

### Checks and limits

The formatter stops on a table whose end line is missing. Given a copy of this run's table without it, it printed `setup_cones: error: /var/cache/delphinium/cones/final/no_end.tsv: no end line, the table is not complete` and exited with status 1.

- The worths are first-order and overstate once the worst path moves. `_38460_` alone is worth 1,329 ns by the table, and it gave 402 ns in the greedy passes.
- A register's trial does not charge its larger clock pin to the clock tree, so the launch and capture latencies stay as they were.
- Only the worst path of each endpoint is read, so cells on the endpoints' next paths are neither counted nor tried.
- The greedy passes judge a change on the scene's TNS alone, at the slow corner. Nothing was placed, legalized or routed, and hold at the fast corner was not checked.

## Starts after the reset crossing mends

The L2 RTL changed twice under the same flow files and period. `c9eea1a`
mended the reset crossings (`doc/l2.rst`, Link and Resets), and `84227dc`
added the gate by which the synchronized core reset closes the core side's
FIFO ports. Each time `make release BLOCK=l2` ran in a fresh clone with an
empty build folder, and its first steps rebuilt the start with the stock
flow and judged it with sign-off (`--only` the release judge's checks, at
`-j 6` and `-j 5`). The start of `84227dc` (stamp `2cf92423...`) is the
frozen start from now on. The start of `c9eea1a` (stamp `a49a0f84...`) is
kept here because its timing decided the gate.

| Scene | Figure | `ab7e017` (above) | `c9eea1a` | `84227dc` |
|---|---|---|---|---|
| func slow | setup WNS | -878.3 ps (7.6%) | -586.3 ps (5.05%) | -582.9 ps (5.03%) |
| func slow | setup TNS | -2,052.2 ns | -733.0 ns | -835.3 ns |
| func slow | setup misses | 4,238 | 3,278 | 3,584 of 5,626 |
| func slow, typical, fast | hold misses | 25, 28, 42 | 17, 17, 32 | 8, 10, 22 |
| func slow | slew and capacitance pins over | 5, 16 | 27, 20 | 3, 14 |
| | cells in synthesis, by sign-off's count | 43,290 | | 44,036 |

`signoff/tns.tcl` agreed with sign-off's worst slack in every scene of both
new starts (`TNS PASS`). Every other check of the release judge passed on
both (placement, structure, antenna, crossings, parasitics, corners, grid,
equiv, macros, clocks, constrained, sdc, exceptions, routing, lvs and drc),
and `slack` and `electrical` stay open as `signoff/pending` lists. The worst
setup path of `84227dc` runs from `u_ctrl.l_set_q[1]` to `u_ctrl.valid_q[42]`,
the worst hold miss is at a tag SRAM's `A_DIN[16]`, and the worst slew pin at
a data SRAM's `A_DIN[4]` (0.941 ns against 0.595 ns).

The flow's own repair did better than on the first start, with more cores
(10 and 12 against 4) and the same settings: after the tree it ended at
-0.068 ns with 31 failing endpoints (the first start: -0.223 ns, 653), and
after global routing at +0.002 ns with none (-0.034 ns, 25). The flow took
36 minutes on 10 cores for `84227dc` (the tree and its repair 16.5, detailed
routing 9.9) and 42 on 12 for `c9eea1a`. Sign-off's worst slack stays
0.58 ns below the flow's for the reason given above, so both starts lie just
inside the 5 to 10% window, by luck as much as by choice.

`make l2-reset-gate BLOCK=l2 STAGE=start` on the start of `84227dc` timed the
paths from `u_ctrl_rst_sync.q` to the FIFOs' kept pointers and storage, 758
endpoints with 7 bits of each FIFO's pointer among them: worst setup slack
+9.050 ns and worst hold slack +0.729 ns at the slow corner, +0.262 ns of
hold at the fast corner (`RESET GATE PASS`). On the start of `c9eea1a`, which
has no gate, the same check finds no path to the pointers and fails. Timed
there with clear arcs enabled (`sta::set_preset_clr_arcs_enabled 1`), the
controller's clear reached the command FIFO's write pointer at
`u_cmd_fifo.wr_bin_q[2]` 3.459 ns after the next edge at the slow corner,
through 4.8 ns of reset tree to `u_ctrl.next_way_q[185]` and then the
allocate logic:

```
Startpoint: u_ctrl_rst_sync.q$_DFF_PN0_
Endpoint: u_cmd_fifo.wr_bin_q[2]$_DFFE_PN0P_
     1    0.28    2.48 v u_ctrl_rst_sync.q$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
     8    0.39    6.40 v place20593/X (sg13g2_buf_1)
     2    0.61    7.01 v u_ctrl.next_way_q[185]$_DFFE_PN0P_/Q (sg13g2_dfrbpq_1)
GROUP u_cmd_fifo.wr_bin_q* 3 -3.459
GROUP u_cmd_fifo.wr_gray_q* 4 -3.161
GROUP u_cmd_fifo.mem_q* 744 -3.683
GROUP u_rsp_fifo.rd_bin_q* 4 +2.272
```
