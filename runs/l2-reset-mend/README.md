# L2 slice after the reset crossing mends

The L2 RTL was mended twice under unchanged flow files and period
(`doc/l2.rst`, Link and Resets): at `c9eea1a` the memory side reads the
cleared synchronizer of `core_up` through one more stage and the controller
takes a core reset at a `clk_core` edge, and at `84227dc` the synchronized
core reset also closes the core side's FIFO ports itself. Each time `make
release BLOCK=l2` ran in a fresh clone with an empty build folder. The run of
`84227dc` is the one that counts; the run of `c9eea1a` decided the gate
(`runs/l2-start`, Starts after the reset crossing mends). Both starts are
new, so bar 2 is measured against the start of `84227dc`, not the first
start's.

| Clone | Command | Started (UTC) |
|---|---|---|
| `c9eea1a` | `make release BLOCK=l2 L2_CORES=12 JUDGE_CORES=6` | 06:13 |
| `84227dc` | `make release BLOCK=l2 L2_CORES=10 JUDGE_CORES=5` | 07:31 |

Both runs went through the flow, the start judgement, the tool run, the
reference and the replay. Their three judgements ran side by side with the
other clone's, and the out-of-memory killer stopped the result's and the
replay's sign-off in both (`dmesg`: four python3 processes of about 4 GB),
so `make release` ended with status 2 before the bars. In the clone of
`84227dc` the two killed judgements were then run alone, `make
eco-judge-result BLOCK=l2 JUDGE_CORES=12` and `make eco-judge-replay
BLOCK=l2 JUDGE_CORES=3`, followed by `make eco-edit-map`, `make eco-bars`
and `make eco-replay-bars`, with no file of the clone changed. The clone of
`c9eea1a` was not judged further, and its tool's own figures alone are
given below.

## Tool run of `84227dc`

`bin/delphinium-eco run tests/cases/l2/eco.toml` ended with status open in
98.0 minutes (logical 5.1, commit 1 30.5, commit 2 58.2) and wrote commit 1.
Its change list has 1,246 lines (md5 `d5f1879940a873763947cf7014109b5a`):
646 resizes, 299 pin swaps, 37 buffers and delay cells, 8 clones, 1 joint
pair and 3 antenna diodes. Commit 1 took 994 edits and rerouted 1,973 nets.
Its route left 27 router markers, one repair round cleared a short between
`net22610` and `u_cmd_fifo.mem_q[0][22]`, and three antenna nets got a
diode each. Commit 2 took 278 edits. Its route with every other wire held
left 216 markers and fell back to an ordinary route, and it ended with one
new fault, so the run kept commit 1 although commit 2 had cut TNS to -1.95 ns.

| Slow corner, ns | Start | Reference | Commit 1 promised | Result | Replay | Bar |
|---|---|---|---|---|---|---|
| TNS | -835.2580 | -1,147.5773 | 0.0000 | -13.6210 | -14.7711 | >= -250.5774 |
| WNS | -0.5829 | -0.7185 | +0.0213 | -0.1873 | -0.2006 | >= -0.5829 |

`make eco-bars` on the result, without the passing rows:

```
1      hold                       func/fast_1p32V_m40C  22         23          7          0 or excused                FAIL
1      capacitance                func/slow_1p08V_125C  14         8           1          0 or excused                FAIL
2      setup TNS ns               func/slow_1p08V_125C  -835.2580  -1147.5773  -13.6210   >= -250.5774                pass
2      setup WNS ns               func/slow_1p08V_125C  -0.5829    -0.7185     -0.1873    >= -0.5829                  pass
3      cell area um2                                    657734.52  657734.52   662676.94  <= 677466.55                pass
4      drc items failing                                0          1           0          <= reference, item by item  FAIL
4      routing items failing                            0          1           0          <= reference, item by item  FAIL
4      router_violations                                0          1           0          <= 1                        pass
4      drc_violations                                   0          1           0          <= 1                        pass
logic  equiv                                            pass       pass        pass       pass                        pass
Bar 4 items worse than the reference:
  drc:rule/M2.b: missing from the result (reference: fail)
  routing:rules/Metal_Spacing/Metal2: missing from the result (reference: fail)
```

Bar 2 is met, with slow-corner TNS cut by 98.4% and worst slack 0.40 ns
better, bar 3 is met (+0.75%), and the logic checks pass. Bar 4 is met in
substance and printed as missed: the result passes sign-off's `drc` and
`routing` checks outright, and the two items that the judge counts are the
reference's own spacing fault on Metal2 (between
`clknet_leaf_385_clk_core_regs` and `net21236`), which the result does not
have. The judge takes an item that the result's report lacks as worse than
a failing one (README, known issues). Bar 1 is missed on eight rows, none
excused:

| Kind | Scene | Pin | Reason |
|---|---|---|---|
| hold | fast | `g_data[0]...A_ADDR[2]`, `g_data[2]...A_ADDR[2]`, `g_data[2]...A_ADDR[3]` | `no_candidate`: the delay cell on their shared net was undone for the slew it made |
| hold | fast | `g_data[0]...A_DIN[5]`, `A_DIN[7]`, `A_DIN[12]`, `g_data[3]...A_DIN[6]` | `reroute_drift`, -0.5 to -15.2 ps, absent in commit 2 |
| capacitance | slow | `g_data[2]...A_DOUT[7]` | `reroute_drift`, 2 fF over, absent in commit 2 |

The `A_ADDR` rows are the same kind as release 2's `A_ADDR[0]` rows, whose
causes in the tool are traced there (`runs/release-2`) and are not fixed.
The replay gave the run's netlist, masters and placement, and its bars give
the same verdicts on bars 1, 2 and 3 (TNS -14.77 ns) and pass bar 4.

`make l2-reset-gate BLOCK=l2 STAGE=result` passed: 758 endpoints of the
FIFOs' kept state, worst setup slack +9.048 ns and worst hold slack
+0.729 ns at the slow corner, +0.263 ns of hold at the fast corner. The
picture `l2_edits.png` is `make eco-edit-map` of the result.

## Tool run of `c9eea1a`

The tool wrote commit 2 of three, in 85 minutes of commits, with
slow-corner TNS from -733.0 to -81.4 ns (88.9%) and worst slack from -0.586
to -0.302 ns, area +1.12%, and eight rows open under bar 1: one hold pin at
`g_data[1]...A_DIN[10]` (-1.0 ps fast, -5.8 ps slow), five slew pins at the
slow corner, and one driver over the fanout limit at both corners, by the
tool's report. Its result was not judged.

## Times (clone of `84227dc`)

| Step | Time |
|---|---|
| stock flow, 10 cores | 36 min |
| start judgement, beside the tool run | 21 min |
| tool run | 98.0 min |
| reference, beside the replay | 42 min |
| replay, beside the reference | under 74 min |
| judgement of the result, alone, 12 cores | 18 min |
| judgement of the replay, 3 cores | 22 min |

## Not run or unchecked

- The result's and the replay's sign-off in the release command itself,
  killed for memory, were rerun by hand in the same clone.
- Power, IR drop and utilization of the new start and result were not
  judged, as in every release judgement.
- The run of `c9eea1a` has no judged result, reference or replay.
