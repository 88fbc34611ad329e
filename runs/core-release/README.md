# Release run of the full core

`make release BLOCK=core FLOW_CORES=10 JUDGE_CORES=4` ran in a fresh clone of `72159ea` with an empty build folder, on a new machine whose `/var/cache` held nothing from earlier sessions. It takes the core from its committed RTL and flow files through the stock flow, judges the start, runs the tool, makes the reroute-only reference and the replay of the change list, judges reference, result and replay in fresh processes, draws the edits and prints both tables of bars. Every figure below comes from this clone (`build/` of the clone, judge of `72159ea`).

The run did not go through in one command. The replay's detailed routing was killed by the kernel for want of memory (`routing failed with status -9`), because the machine also ran two other full-core tool runs, a reduced one and the L2 flow (48 GB in all, each full-core route takes 12 GB). `make release` then stopped after the reference had finished. The remaining steps were run by hand in the same clone, in the target's own order: `make eco-replay`, `make -j 3 eco-judge-reference eco-judge-result eco-judge-replay JUDGE_CORES=4`, `make eco-edit-map`, `make eco-bars` and `make eco-replay-bars`. No file of the clone was changed between the two.

## Start

The stock flow rebuilt the start from the frozen files with the same stamp, and sign-off judged it with the frozen figures: alt/SS WNS -96.9 ps and TNS -1.2519 ns, func/SS -81.9 ps and -0.9167 ns, 139 hold misses in func and 91 to 106 in alt, cell area 4,952.45 um2, and the clock slew of 92.6 ps at the typical corner that the start keeps.

## Tool run

The tool wrote the same figures as the fifth run (runs/eco-core, Fourth and fifth runs), with the same 1,623 and 44 edits in its two commits. Its change list has 1,958 lines (md5 `5efc925be049fb91ea452e27aeb59267`).

| Slow corner, ns | Start | Commit 1 promised | routed | Commit 2 (drift, held route) |
|---|---|---|---|---|
| alt TNS | -1.2519 | -0.3611 | -0.4089 | -0.3997 |
| alt WNS | -0.0969 | -0.0677 | -0.0667 | -0.0667 |
| func TNS | -0.9167 | -0.2127 | -0.2394 | -0.2389 |
| func WNS | -0.0819 | -0.0527 | -0.0517 | -0.0517 |

## Bars

`make eco-bars` on the result:

```
1      hold                       alt/FF   106      106        0        0 or excused                pass
1      hold                       alt/SS   91       97         0        0 or excused                pass
1      hold                       func/FF  139      137        0        0 or excused                pass
1      hold                       func/SS  139      139        0        0 or excused                pass
2      setup TNS ns               alt/SS   -1.2519  -1.0865    -0.3997  >= -0.3756                  FAIL
2      setup WNS ns               alt/SS   -0.0969  -0.0906    -0.0667  >= -0.0969                  pass
2      setup TNS ns               func/SS  -0.9167  -0.7909    -0.2389  >= -0.2750                  pass
2      setup WNS ns               func/SS  -0.0819  -0.0756    -0.0517  >= -0.0819                  pass
3      cell area um2                       4952.45  4952.45    5019.53  <= 5101.02                  pass
4      clocks items failing                2        2          2        <= reference, item by item  pass
4      router_violations                   0        0          0        <= 0                        pass
4      drc_violations                      0        0          0        <= 0                        pass
4      drc_stock_markers                   11286    11538      11336    <= 11538                    pass
logic  equiv                               pass     pass       pass     pass                        pass
logic  frozen                              n/a      pass       pass     pass                        pass
JUDGE FAIL: 2 setup TNS ns alt/SS
```

Every slew and capacitance row, and every other item row of bar 4, passes; the full table is `build/judge/core/bars.txt`. Bars 1, 3 and 4 and logic are met with no violation excused, and bar 2 is met in func (TNS cut by 73.9%) and missed in alt (68.1%, 24.1 ps of TNS short). The tns script's worst slacks equal sign-off's within 1 ps in every scene of every stage.

## Replay

`make eco-replay` applied the change list to a fresh copy of the start and routed it commit by commit. It gave the run's netlist, masters and placement (`same netlist, masters and placement`). Judged like the result, it gives the same verdict on every row:

| Row | Result | Replay |
|---|---|---|
| alt/SS TNS, WNS | -0.3997, -0.0667 ns | -0.4057, -0.0674 ns |
| func/SS TNS, WNS | -0.2389, -0.0517 ns | -0.2434, -0.0524 ns |
| hold, slew, capacitance misses | 0 | 0 |
| cell area | 5,019.53 um2 | 5,019.53 um2 |
| stock-rule markers | 11,336 | 11,332 |
| failed checks | slack, clocks (the start's) | slack, clocks (the start's) |

The replay's slack differs by up to 6 ps of TNS because its routing is made afresh, commit by commit, from the list's route lines, while the run's was made once in the run's own session.

## Time

| Step | Time |
|---|---|
| stock flow (10 cores) | 101 min (tree 26, global route 33, detailed route 25) |
| start's parasitics | 1 min |
| tool run, beside the start's judgement | 55 min (commit 1's route 18 and its repair 19) |
| reference, beside the replay | 41 min |
| replay, after the reference | 26 min |
| judgements of reference, result and replay, side by side | 21 min |
| edit map and bars | under 1 min |
| total, from 13:20 to 17:29 | 249 min, of which about 20 were lost to the killed replay |

The machine carried a load of 14 to 27 on 15 cores throughout, from the other runs named above.

![edits of the full core, release run](core_edits.png)

The picture is written by `signoff/edit_map.py` from the run's DEF and change list (orange resize, green pin swap, red delay cells, blue Vt swap, purple clone; RAMs grey).

## Not done or not checked

- The release is of the code of `72159ea`. The second attempt at bar 2 in alt (runs/eco-core, Sixth run), which gained 6 ps of alt TNS, came after it and has no release run.
- The one-command run stopped when the replay's routing was killed for memory, and its last steps were run by hand. A machine that runs nothing else, or 64 GB, would be needed to show the target in one piece.
- Sign-off's function, power and IR groups, and `rtl`, were not run on the result, as the judge runs only the groups that an edit can change.
