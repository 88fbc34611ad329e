# Release runs of the second release

The second release is the code of `02cb90b`. Its release runs are `make
release` for the full core, the core's netlist drop and the L2 slice, each
in a fresh clone of `02cb90b` with an empty build folder, on a new machine
whose `/var/cache` held nothing from earlier runs:

| Block | Command | Started (UTC) |
|---|---|---|
| core | `make release BLOCK=core FLOW_CORES=10 JUDGE_CORES=4` | 17:53 |
| l2 | `make release BLOCK=l2 L2_CORES=5` | 17:53 |
| core_drop | `make release BLOCK=core_drop FLOW_CORES=10 JUDGE_CORES=4` | 20:39, when the core's run had ended |

No more than two blocks routed at once. Each run went through in one
command, which ended with status 1 for the bars it missed, and no file of a
clone was changed. Every figure below comes from
these three clones. The commits after `02cb90b` change tests and documents
only.

An earlier start of the drop's and the L2 slice's release runs, on another
machine, was stopped during their references. Its tool runs wrote the same
change lists as the runs below (md5 `5626b509d77c9a31a4762c6606679e5b` for
the drop, `219d22119cf4bfb7cdeb2fb35dcc2b73` for the L2 slice), and the
full core's release run wrote the same change list as the tenth run
(`378bd71`, `runs/eco-core`), so the tool's edits repeat across machines.

## Starts

Every stock flow rebuilt its start from the frozen files, and sign-off
judged each with its frozen figures:

| Block | Scene | WNS ns | TNS ns | Failing endpoints |
|---|---|---|---|---|
| core | alt/SS setup | -0.0969 | -1.2519 | 34 |
| core | func/SS setup | -0.0819 | -0.9167 | 38 |
| core | alt/FF hold, func/FF hold | -0.0531, -0.0711 | -3.1767, -5.9643 | 106, 139 |
| core_drop | alt/SS setup | -0.0612 | -1.0154 | 39 |
| core_drop | func/SS setup | -0.0462 | -0.6278 | 38 |
| core_drop | alt/FF hold, func/FF hold | -0.0413, -0.0620 | -2.4904, -4.8328 | 116, 161 |
| l2 | slow setup | -0.8783 | -2,052.2004 | 4,238 |
| l2 | slow hold, fast hold | -0.1904, -0.0972 | -1.9386, -1.7928 | 25, 42 |

## Full core

The tool run (`bin/delphinium-eco run tests/cases/core/eco.toml`) ended
clean and wrote commit 2. Its change list has 2,153 lines (md5
`0f9e7dfc478d5a91752684bfafea98f4`): 721 Vt swaps, 600 pin swaps, 343
resizes, 173 buffers and delay cells, 3 clones and 3 joint pairs. Commit 1
took 1,727 edits and rerouted 2,309 nets with no marker; commit 2 took 116
edits and rerouted 100.

| Slow corner, ns | Start | Reference | Result | Replay | Bar |
|---|---|---|---|---|---|
| alt TNS | -1.2519 | -1.1896 | -0.4025 | -0.4126 | >= -0.3756 |
| alt WNS | -0.0969 | -0.0971 | -0.0725 | -0.0735 | >= -0.0969 |
| func TNS | -0.9167 | -0.8536 | -0.2424 | -0.2498 | >= -0.2750 |
| func WNS | -0.0819 | -0.0821 | -0.0575 | -0.0585 | >= -0.0819 |

`make eco-bars` on the result, without the zero rows of bar 1 and the other
items of bar 4, which pass:

```
2      setup TNS ns               alt/SS   -1.2519  -1.1896    -0.4025  >= -0.3756                  FAIL
2      setup WNS ns               alt/SS   -0.0969  -0.0971    -0.0725  >= -0.0969                  pass
2      setup TNS ns               func/SS  -0.9167  -0.8536    -0.2424  >= -0.2750                  pass
2      setup WNS ns               func/SS  -0.0819  -0.0821    -0.0575  >= -0.0819                  pass
3      cell area um2                       4952.45  4952.45    5021.19  <= 5101.02                  pass
4      clocks items failing                2        2          2        <= reference, item by item  pass
4      drc_stock_markers                   11286    11557      11343    <= 11557                    pass
logic  equiv                               pass     pass       pass     pass                        pass
logic  frozen                              n/a      pass       pass     pass                        pass
JUDGE FAIL: 2 setup TNS ns alt/SS
```

Every hold, slew and capacitance row of the four scenes is zero with none
excused, every item of bar 4 is no worse than the reference's, and the
logic checks pass. Bars 1, 3 and 4 and the logic checks are met, bar 2 is
met in func (TNS cut by 73.6%) and missed in alt (67.8%, 27 ps of TNS
short). The replay gave the run's netlist, masters and placement, and its
judgement gives the same verdict on every row (`make eco-replay-bars`). The
judged figures equal the tenth run's to the last digit, so release 1.0's
met bars hold at `02cb90b`, and bar 2 in alt stays as it was.

## L2 slice

The tool run (`bin/delphinium-eco run tests/cases/l2/eco.toml`) ended with
status open and wrote commit 2. Its change list has 2,440 lines: 1,117
resizes, 735 pin swaps, 56 buffers and delay cells, 46 clones, 2 joint pairs
and 3 antenna diodes. Commit 1 took 1,896 edits and rerouted 3,635 nets.
The short at `_71017_/A1` between `net21132` and the leaf clock wire
`clknet_leaf_144_clk_core_regs` appeared again in its route (known issue
29). The first repair round, with every other wire held, kept it, and the
second rerouted `net21132` alone and cleared it. Three antenna nets got a
diode each and passed. Commit 2, the drift commit, took 63 edits. Its route
with every other wire held left 34 router markers and fell back to an
ordinary route, and one repair round cleared a short of `_31042_`.

| Slow corner, ns | Start | Reference | Commit 1 promised | routed | Result | Replay | Bar |
|---|---|---|---|---|---|---|---|
| TNS | -2,052.2004 | -2,184.1777 | 0.0000 | -766.4877 | -615.2458 | -502.2168 | >= -615.6601 |
| WNS | -0.8783 | -0.9044 | +0.0139 | -0.5211 | -0.4781 | -0.4425 | >= -0.8783 |

`make eco-bars` on the result, without the passing items of bar 4:

```
1      hold                       func/fast_1p32V_m40C  42          34          2          0 or excused                FAIL
1      hold                       func/slow_1p08V_125C  25          26          0          0 or excused                pass
1      slew                       func/slow_1p08V_125C  5           3           2          0 or excused                FAIL
1      capacitance                func/fast_1p32V_m40C  5           2           0          0 or excused                pass
1      capacitance                func/slow_1p08V_125C  16          7           0          0 or excused                pass
2      setup TNS ns               func/slow_1p08V_125C  -2052.2004  -2184.1777  -615.2458  >= -615.6601                pass
2      setup WNS ns               func/slow_1p08V_125C  -0.8783     -0.9044     -0.4781    >= -0.8783                  pass
3      cell area um2                                    663872.63   663872.63   673234.93  <= 683788.81                pass
4      antenna items failing                            0           1           0          <= reference, item by item  pass
4      router_violations                                0           0           0          <= 0                        pass
4      drc_violations                                   0           0           0          <= 0                        pass
logic  equiv                                            pass        pass        pass       pass                        pass
JUDGE FAIL: 1 hold func/fast_1p32V_m40C; 1 slew func/slow_1p08V_125C
```

Bars 2, 3 and 4 and the logic checks are met. Bar 2 is met by 0.41 ns of
TNS (70.02% cut), with the judged figure equal to the tool's. Bar 4 is met
with no short, no router or drc marker and no antenna fault, where the
reference has one antenna fault, and the crossings and the typical corner's
hold pass. Bar 1 is missed on the same four SRAM pins as in the third run,
none excused:

| Kind | Scene | Pin | Value |
|---|---|---|---|
| hold | fast | `g_data[0]...A_ADDR[0]` | -28.9 ps |
| hold | fast | `g_data[2]...A_ADDR[0]` | -18.8 ps |
| slew | slow | `g_data[3]...A_DIN[0]` | 114.4 ps over |
| slew | slow | `g_data[3]...A_BM[8]` | 42.9 ps over |

The replay gave the run's netlist, masters and placement, and its
judgement gives the same verdict on every row, with slow-corner TNS at
-502.2 ns since its routing is made afresh.

A trace of the result with OpenSTA and the tool's own searches found the
cause of each row. Both `A_ADDR[0]` pins hang on `net19256`, 640 um long,
driven by `place19257` (`sg13g2_buf_4`). The hold search tried the shared
point first and put a `sg13g2_buf_1` at that driver's output, where it
drives the whole net. Its estimate compared the slew at the SRAM pins with
the buffer's own limit, because the Liberty reader gives a bus's bit pins
no `max_transition` where the bus sets it after them, and the timer undid
the buffer for its slew at the SRAM pins (1.18 ns against 0.595 ns). The
search offered the same buffer in each pass (undone twice in commit 1 and
once in commit 2) and no other point or cell, although a
`sg13g2_dlygate4sd2_1` ahead of `place19257/A` gives +83 ps of hold at both
pins with no change of slew. At `A_BM[8]` the upsize of the driver
(`sg13g2_nand2_2`) was found by the electrical search, which charged its
hold loss to the room ledger, and the batch charged it again against the
same ledger and refused it for hold room (248.9 ps of hold, 99.6 ps lost
twice, 56.3 ps margin). Such batch refusals (26 for hold room in this run)
reach no row's proof, so the row reads that no search gave a verdict. At
`A_DIN[0]` the printed proof is commit 1's refusal of an upsize and two
buffers for hold room, because verdicts are kept from pass to pass. The
result has 188 ps of hold at that pin, and the in-place upsize to
`sg13g2_a21oi_2` leaves 96 ps, above the 56.3 ps margin, so the drift commit most
likely found it and lost it to the same double charge (not traced in the
commit itself, whose database the run does not keep). Timed together without rerouting, these three moves clear all
four rows at both corners with slow-corner TNS unchanged. No commit of the
tool has made them.

## Netlist drop

The tool run (`bin/delphinium-eco run tests/cases/core/eco_drop.toml`)
ended clean and wrote commit 2. Its change list has 1,467 lines: 618 Vt
swaps, 311 resizes, 182 buffers and delay cells, 134 pin swaps and 3
clones. Commit 1 took 1,154 edits and rerouted 1,615 nets with no marker,
and commit 2 took 94 edits.

| Slow corner, ns | Start | Reference | Result | Replay | Bar |
|---|---|---|---|---|---|
| alt TNS | -1.0154 | -1.0174 | -0.2588 | -0.2418 | >= -0.3046 |
| alt WNS | -0.0612 | -0.0600 | -0.0334 | -0.0326 | >= -0.0612 |
| func TNS | -0.6278 | -0.6499 | -0.0577 | -0.0565 | >= -0.1883 |
| func WNS | -0.0462 | -0.0450 | -0.0184 | -0.0176 | >= -0.0462 |

`make eco-bars` on the result, without the zero rows of bar 1 and the
passing items of bar 4:

```
1      hold                       alt/SS   92       96         0        0 or excused                pass
2      setup TNS ns               alt/SS   -1.0154  -1.0174    -0.2588  >= -0.3046                  pass
2      setup TNS ns               func/SS  -0.6278  -0.6499    -0.0577  >= -0.1883                  pass
3      cell area um2                       4986.02  4986.02    5048.54  <= 5135.61                  pass
4      router_violations                   0        0          0        <= 0                        pass
4      drc_violations                      0        0          0        <= 0                        pass
4      drc_stock_markers                   11287    11396      11524    <= 11396                    FAIL
logic  equiv                               pass     pass       pass     pass                        pass
JUDGE FAIL: 4 drc_stock_markers
```

Bars 1, 2 and 3 and the logic checks are met with no violation excused,
with slow-corner TNS cut by 74.5% in alt and 90.8% in func and cell area
grown by 1.25%, on the core's configuration and margins with nothing
changed but the paths. Bar 4 is met for every check that sign-off judges
and missed on the markers of the stock rules that it does not judge,
128 more than the reference's (known issue 4). The replay gave the run's
netlist, masters and placement and misses bar 1 where the result meets
it, on one alt hold miss of its own routing (`u_bridge.bus_addr_o[11]`,
-1.1 ps at the slow corner), besides the same bar-4 miss.

## Times

Wall times from the timestamped logs of the three clones. The core and the
L2 slice ran side by side from 17:53, and the drop beside the L2 slice from
20:39.

| Step | core | l2 | core_drop |
|---|---|---|---|
| stock flow | 71 min (10 cores) | 55 min (5 cores) | 70 min (10 cores) |
| extraction of the start | 12 s | 20 s | 15 s |
| start judgement, beside the tool run | 11.6 min | 27 min | 12 min |
| tool run | 47.3 min (logical 6.4, physical 38.2) | 108.1 min (logical 11.5, commit 1 49.9, commit 2 41.4) | 63.1 min (logical 6.2, physical 54.1) |
| reference, beside the replay | 22.6 min | 96.7 min | 40.5 min |
| replay | 33.5 min | 54.5 min | 46.4 min |
| judgements of reference, result and replay, side by side | 11.6 min | 31 min | 11 min |
| edit map and bars | under 1 min | under 1 min | under 1 min |
| total | 165 min | 292 min | 191 min |

The L2 slice's tool run took 108 minutes against the one-hour aim. Its
first commit spent 19.3 minutes routing, 26.5 in two repair rounds and 2.2
on antenna diodes, and its drift commit 23 minutes in a route with every
other wire held that left 34 router markers, then 15 in the ordinary route
that replaced it. The reference took longer than the replay because its two reroutes spent 20
and 29 minutes in repair rounds.

## Not run or unchecked

Sign-off's power and IR-drop checks and its function checks are not part of
`make release` and were not run on these results. The trace of the L2
slice's four open rows timed its proposed moves without rerouting them, and
no commit of the tool has made them.
