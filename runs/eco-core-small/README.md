# First repair of the reduced core

The tool ran end to end on the reduced core's start at 670 ps
(`bin/delphinium-eco run tests/cases/core/eco_small.toml`, commit `0203352`
of the tool with the session fixes of `86e9cd6`). It made two physical
commits, rerouted 514 and then 125 nets, and left no router or antenna
marker. The figures below are the tool's own recheck after each commit. They
are not yet the judge's.

| Scene | WNS before | WNS after | TNS before | TNS after | Hold WNS before | Hold WNS after |
|---|---|---|---|---|---|---|
| func/slow | -41.3 ps | -36.3 ps | -537 ps | -376 ps | -193.7 ps | -195.3 ps |
| alt/slow | -56.3 ps | -51.3 ps | -898 ps | -718 ps | -134.9 ps | -136.5 ps |
| func/fast | +142.2 ps | +150.8 ps | 0 | 0 | -179.5 ps | -181.0 ps |
| alt/fast | +178.9 ps | +178.1 ps | 0 | 0 | -164.7 ps | -166.1 ps |

Slow-corner TNS fell by 30% in func and 20% in alt, against the 70% asked.
The slow-corner setup WNS that the tool read at the start equals sign-off's in
both modes (-41.3 and -56.3 ps). Its hold figures do not: sign-off reads
-44.5 ps of hold in func/slow, where the tool reads -193.7 ps. The cause is
the shared timer session of both corners, which gives the divided and the
forwarded bus clocks other latencies than a session of one corner. A probe
session of both modes at one corner reproduced sign-off's setup and hold WNS
exactly.

That wrong hold inventory also starved setup of area. The tool priced its hold
bill at 861 cells, 364.9 um2, against a budget of 20.6 um2 (3% of 688.1 um2),
so setup was left with moves that cost no area. The run made 414 pin swaps and
59 Vt swaps, and refused 3,157 candidates on area and 1,332 on a shared net.
No hold fix was made.

| Step | Time |
|---|---|
| reading the inputs and Liberty | 85 s |
| snapshots of the timing graph | 176 s |
| candidate search | 1,560 s |
| edits and incremental updates | 79 s |
| two physical commits (place, route, extract) | 835 s |
| total | 46 min |

The machine was shared with two flow runs. Candidate search is most of the
time and has not been profiled.

## Judgement

The run was then judged as the plan's Judgement section says
(`make eco-reference eco-judge BLOCK=core_small`): `replay --reroute-only`
rerouted the run's nets on the start, and sign-off judged the start, the
reference and the result in fresh processes.

```
bar    measure                    scene    start    reference  result   limit                       verdict
1      hold                       alt/FF   21       22         22       0 or excused                FAIL
1      hold                       func/SS  52       52         52       0 or excused                FAIL
1      slew                       func/SS  0        0          0        0 or excused                pass
2      setup TNS ns               alt/SS   -0.8983  -0.8034    -0.7180  >= -0.2695                  FAIL
2      setup WNS ns               alt/SS   -0.0563  -0.0539    -0.0513  >= -0.0563                  pass
2      setup TNS ns               func/SS  -0.5377  -0.4716    -0.3764  >= -0.1613                  FAIL
2      setup WNS ns               func/SS  -0.0413  -0.0389    -0.0363  >= -0.0413                  pass
3      cell area um2                       688.06   688.06     688.06   <= 708.70                   pass
4      routing items failing               0        1          1        <= reference, item by item  pass
4      drc_stock_markers                   5232     5275       5278     <= 5275                     FAIL
logic  equiv                               pass     pass       pass     pass                        pass
logic  frozen                              n/a      pass       pass     pass                        pass
```

Bars 1 and 2 are missed, bar 3 is met, and bar 4 is missed by three of the
markers that sign-off counts on stock blocks without judging them. The
reroute alone moved slow-corner TNS from -0.898 to -0.803 ns in alt and from
-0.538 to -0.472 ns in func, so part of the tool's gain is the reroute's. The
reference and the result each carry one router marker that the start lacks,
which the tool's own check after routing did not report. The edited netlist
is proved equal to the start's.

Next: one timer session per corner, each with every mode, then the hold
repair on a true inventory.
