# Repair of the full core

Three runs are recorded here: the first at commit `5d4bb8e`, a second at
`36e9aaf`, after the nets on macro pins were freed, cells were moved off
held wires and each commit's routing was checked, and a third at `860f03c`,
which also repairs markers beside held wires. The last two are at the end.

## First run

The tool ran once end to end on the frozen full start at 1100 ps
(`bin/delphinium-eco run tests/cases/core/eco.toml`, commit `5d4bb8e`), with
the margins of the full start's drift measurement (hold 15.1 ps, setup
6.9 ps), two commits at most and no area recovery. The judge then made the
reroute-only reference from the run's change list and judged start,
reference and result with sign-off in fresh processes.

Three earlier attempts of the same session stopped before a result: one was
stopped when the Liberty evaluator's fault was found, one on the slow area
recovery, and one when the estimator asked the fast corner's timer for a RAM
bus pin by its Liberty name (the fix answers such a question as a missing
pin). None of them is counted here.

### Commits

| Figure | Start | Commit 1 | Commit 2 (written) |
|---|---|---|---|
| edits | | 1,593 | 47 |
| rerouted nets | | 2,159 | 8 |
| alt/slow WNS, TNS | -96.9 ps, -1.252 ns | -77.5 ps, -0.438 ns | -77.8 ps, -0.439 ns |
| func/slow WNS, TNS | -81.9 ps, -0.917 ns | -62.5 ps, -0.274 ns | -62.8 ps, -0.275 ns |
| hold WNS alt/fast, alt/slow | -53.1 ps, -112.8 ps | -9.7 ps, -2.5 ps | -9.7 ps, +2.5 ps |
| hold WNS func/fast, func/slow | -71.1 ps, -110.6 ps | +0.3 ps, +7.5 ps | +0.3 ps, +12.5 ps |
| hold violations that routing created | | 9 | 0 |

Commit 2 is the last, so it used only Vt swaps (43) and delay cells (4). It
mended the slow-corner hold misses of commit 1's reroute. The 29 hold misses
left at alt/fast are the RAM write-data pins `u_icache.g_way[1].g_slice[1].u_data/wd_in[*]`,
each driven straight from a bus register's Q through a net on a macro pin.
The configuration holds every such net (`macro_pin_nets = true`) and the
register's clock pin protects the register, so the tool reports them as
`protected`, which excuses them under bar 1. That proof rests on the
configuration's choice, not on a physical limit: with those nets free, a
delay cell could go on each. A run with `macro_pin_nets = false` has not been
made.

### Judgement

`make`'s judge steps, run by hand in two parallel halves to save time (the
reroute-only reference rerouted 2,159 and 8 nets like the run's commits;
sign-off with `-j 3` and `-j 4`, in fresh processes):

```
bar    measure                    scene    start    reference  result   limit                       verdict
1      hold                       alt/FF   106      106        29       0 or excused                pass
1      hold                       func/SS  139      139        0        0 or excused                pass
2      setup TNS ns               alt/SS   -1.2519  -1.0537    -0.4394  >= -0.3756                  FAIL
2      setup WNS ns               alt/SS   -0.0969  -0.0893    -0.0778  >= -0.0969                  pass
2      setup TNS ns               func/SS  -0.9167  -0.7668    -0.2749  >= -0.2750                  pass
2      setup WNS ns               func/SS  -0.0819  -0.0743    -0.0628  >= -0.0819                  pass
3      cell area um2                       4952.45  4952.45    5017.94  <= 5101.02                  pass
4      clocks items failing                2        2          2        <= reference, item by item  FAIL
4      lvs items failing                   0        0          1        <= reference, item by item  FAIL
4      routing items failing               0        2          5        <= reference, item by item  FAIL
4      router_violations                   0        17         27       <= 17                       FAIL
4      drc_violations                      0        6          6        <= 6                        pass
logic  equiv                               pass     pass       pass     pass                        pass
logic  frozen                              n/a      pass       pass     pass                        pass
JUDGE FAIL: 2 setup TNS ns alt/SS; 4 clocks items failing; 4 lvs items failing; 4 routing items failing; 4 router_violations
```

Every hold, slew and capacitance row of every scene is zero but the 29
excused hold misses above, so bar 1 passes as the judge reads it. Bar 2
passes in func (70.0%, by 0.1 ps of TNS) and fails in alt (65%); the
reference's reroute alone gave 16% in both modes. Bar 3 passes.

Bar 4 fails on four shorts, three of them between nets of the tool's delay
chains beside the data cache's RAM and nets on its pins, one between a leaf
clock net and a signal on V2, and on 27 router markers against the
reference's 17. The
clocks row fails only because the start's clock slew at the typical corner
reads 92.62 ps in the result and 92.619 ps in the reference; the judge
compares the printed figures and has no tolerance for the last digit.

### Edits and area

| Move | Edits |
|---|---|
| Vt swap | 653 |
| pin swap | 552 |
| resize | 281 |
| delay cell insertion (chains) | 145 |
| clone | 9 |

The reserve for hold was priced at 56.54 um2 of the 148.57 um2 budget. Delay
cells took 57.39 um2, resizes 6.84 um2 and clones 1.27 um2, so the cell area
grew from 4,952.45 to 5,017.94 um2 (+1.32%).

### Time

| Step | Time | Plan's budget |
|---|---|---|
| reading, checks, Liberty, start | 94 s | |
| snapshots | 180 s | |
| candidate search | 89 s | |
| edits and incremental updates | 173 s | |
| commit 1, place, route, extract | 18.5 min (routing 17.9) | about 22 min |
| commit 2, place, route, extract | 14.0 min (routing 13.4) | about 22 min |
| total | 43.9 min | 60 to 70 min for two commits |

The run shared the machine with the reduced core's runs and judgements.
Routing alone took 13 to 18 minutes a commit, against the plan's 2 minutes
per 10,000 cells (about 8 minutes here).

The picture of the edits at the end of this record is of the second run.

## Second run

The second run (`bin/delphinium-eco run tests/cases/core/eco.toml`, commit
`36e9aaf`, same configuration) differs from the first in three ways. Nets on
macro pins are free by default, and a hold delay cell may go at a RAM's
input pin. Every cell that a commit places is moved to a free site clear of
the held wires within the displacement bound. The router's checker runs
again on each written database with the held nets as ordinary wires, and
on the input before the first commit.

| Figure | Start | Commit 1 | Commit 2 (written) |
|---|---|---|---|
| edits | | 1,622 | 44 (40 Vt swaps, 4 delay cells) |
| rerouted nets | | 2,224 | 8 |
| alt/slow WNS, TNS | -96.9 ps, -1.252 ns | -75.1 ps, -0.433 ns | -75.3 ps, -0.433 ns |
| func/slow WNS, TNS | -81.9 ps, -0.917 ns | -60.1 ps, -0.266 ns | -60.3 ps, -0.268 ns |
| hold WNS alt/fast, alt/slow | -53.1 ps, -112.8 ps | -0.4 ps, -3.1 ps | +2.1 ps, +1.8 ps |
| hold WNS func/fast, func/slow | -71.1 ps, -110.6 ps | +8.9 ps, +6.9 ps | +8.9 ps, +11.8 ps |
| markers of the routing check | 0 | 16 | 15 |

Every hold miss of the start is repaired, the RAM write-data pins included,
with no violation left under bar 1 and none excused. The markers of the
tool's check are corner-to-corner spacings of M2 and M3 between rerouted
nets and held clock nets, which the router's own report left out. The run
took 40 minutes (input check 70 s, logical pass 8 minutes, commit 1 15.2
minutes of which 13.2 routing, commit 2 11.6 minutes of which 10.3
routing). Cell area grew from 4,952.45 to 5,020.56 um2 (+1.38%): delay
cells 60.01 um2, resizes 6.84 um2 and clones 1.27 um2.

The judge (`make eco-reference eco-judge-start eco-judge-result
eco-judge-reference eco-bars` with this run's folders, sign-off with `-j 4`
in fresh processes):

```
bar    measure                    scene    start    reference  result   limit                       verdict
1      hold                       alt/FF   106      106        0        0 or excused                pass
1      hold                       alt/SS   91       95         0        0 or excused                pass
1      hold                       func/FF  139      138        0        0 or excused                pass
1      hold                       func/SS  139      139        0        0 or excused                pass
2      setup TNS ns               alt/SS   -1.2519  -1.0918    -0.4334  >= -0.3756                  FAIL
2      setup WNS ns               alt/SS   -0.0969  -0.0902    -0.0753  >= -0.0969                  pass
2      setup TNS ns               func/SS  -0.9167  -0.7922    -0.2676  >= -0.2750                  pass
2      setup WNS ns               func/SS  -0.0819  -0.0752    -0.0603  >= -0.0819                  pass
3      cell area um2                       4952.45  4952.45    5020.56  <= 5101.02                  pass
4      clocks items failing                2        2          2        <= reference, item by item  pass
4      drc items failing                   0        1          1        <= reference, item by item  pass
4      routing items failing               0        2          2        <= reference, item by item  pass
4      router_violations                   0        18         16       <= 18                       pass
4      drc_violations                      0        8          6        <= 8                        pass
4      drc_stock_markers                   11286    11541      11349    <= 11541                    pass
logic  equiv                               pass     pass       pass     pass                        pass
logic  frozen                              n/a      pass       pass     pass                        pass
JUDGE FAIL: 2 setup TNS ns alt/SS
```

(`build/judge/core8/bars.txt`; slew, capacitance and the bar 4 rows that
read 0 in every stage left out.) Bars 1, 3 and 4 and the logic checks pass,
and bar 2 passes in func, where TNS fell by 70.8%. In alt it fell by 65.4%,
against the 70% asked, with worst slack 21.6 ps better than the start's.
The reference, rerouted the same way, carries the same kind of
corner-spacing markers beside held clock wires (18 against the result's
16). The clocks row is the start's own clock slew at the typical corner.

The worst alt path runs through 45 cells, all SLVT: a branch compare from
`u_pipe.ex_rs2_q[0]` and then the ripple of AND cells of the program
counter's 64-bit increment into `u_pipe.pc_q[63]`. The tool can resize,
swap, buffer and clone those cells but not restructure the adder, and its
search ends with `no_candidate` on the 13 alt endpoints left.

## Third run

The third run (`860f03c`, same configuration) adds the repair of markers
beside held wires. Its edits and slack equal the second run's. Commit 1's
check found the same 16 corner-spacing markers between rerouted nets and
held clock nets; one repair round routed those 16 nets again under
blockages and left none, and commit 2 had none. The clearance step moved 92
of commit 1's placed cells. On a machine shared with a CI trial and a
judgement the run took 60 minutes: commit 1 routing 18.9 minutes, its check
1.9 and its repair 13.7, commit 2 routing 8.9 minutes.

The reference, routed the same way, had its own 5 markers beside held wires
repaired. The judge (`build/judge/core9/bars.txt`):

```
bar    measure                    scene    start    reference  result   limit                       verdict
1      hold                       alt/FF   106      106        0        0 or excused                pass
1      hold                       func/SS  139      139        0        0 or excused                pass
2      setup TNS ns               alt/SS   -1.2519  -1.0510    -0.4334  >= -0.3756                  FAIL
2      setup WNS ns               alt/SS   -0.0969  -0.0897    -0.0753  >= -0.0969                  pass
2      setup TNS ns               func/SS  -0.9167  -0.7616    -0.2676  >= -0.2750                  pass
2      setup WNS ns               func/SS  -0.0819  -0.0747    -0.0603  >= -0.0819                  pass
3      cell area um2                       4952.45  4952.45    5020.56  <= 5101.02                  pass
4      drc items failing                   0        0          0        <= reference, item by item  pass
4      routing items failing               0        0          0        <= reference, item by item  pass
4      router_violations                   0        0          0        <= 0                        pass
4      drc_violations                      0        0          0        <= 0                        pass
4      drc_stock_markers                   11286    11562      11351    <= 11562                    pass
logic  equiv                               pass     pass       pass     pass                        pass
logic  frozen                              n/a      pass       pass     pass                        pass
JUDGE FAIL: 2 setup TNS ns alt/SS
```

Result and reference now have no routing or drc marker at all, and every
bar but bar 2 in alt passes, as in the second run.

![edits of the full core, second run](core_edits.png)

The picture is written by `signoff/edit_map.py` from the second run's DEF
and change list (orange resize 211, green pin swap 388, red delay cells in
chains and single inserts, blue Vt swap 474, purple clone 9, each cell
counted once under its last move; RAMs grey). The delay cells sit beside the
RAM pins, the write-data pins of the instruction cache's RAMs among them,
and along the bus ports; the setup edits lie on the forwarding and branch
paths into the program counter.
