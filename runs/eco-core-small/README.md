# Repair of the reduced core

The tool ran end to end on the reduced core's start at 670 ps
(`bin/delphinium-eco run tests/cases/core/eco_small.toml`), and the judge
(`make eco-reference eco-judge BLOCK=core_small`) made the bar 4 reference and
judged start, reference and result with sign-off in fresh processes. Ten runs
led to the figures below; each fixed what the one before showed.

| Run | Code | Change | alt/SS TNS | func/SS TNS | Hold misses | Time |
|---|---|---|---|---|---|---|
| start | | | -0.898 ns | -0.538 ns | 52 func, 20 to 21 alt | |
| 1 | `0203352` | two corners in one timer session | -0.718 ns | -0.376 ns | unchanged (wrong inventory) | 46 min |
| 2 | `4e90923` | one timer session per corner, chains of delay cells | -0.740 ns | -0.393 ns | 0 | 27 min |
| 3 | `722b174` | the area reserve priced by a dry run of the hold planner | -0.587 ns | -0.292 ns | 0 | 24 min |
| 4 | `190fb28` | area recovery by downsizing | -0.584 ns | -0.291 ns | 0 | 26 min |
| 5 | `a91f3ea` | faster candidate search, same candidates | -0.584 ns | -0.291 ns | 0 | 12 min |
| 6 | `695b8c6` | nets of failing setup paths rerouted with commit 1 | -0.581 ns (commit 1) | -0.284 ns (commit 1) | not finished | stopped |
| 7 | `cb98731` | Liberty function evaluator fixed | -0.567 ns | -0.284 ns | 0 | 13 min |
| 8 | `ed54ac7` | a narrower cell keeps its place in the commit | -0.550 ns | -0.271 ns | 0 | stopped at the change list |
| 9 | `5d4bb8e` | the place of a cell kept so is written to the change list | -0.550 ns | -0.271 ns | 0 | 12 min |
| 10 | `b757894` | recovery keeps to masters no wider in the layout | -0.550 ns | -0.271 ns | 0 | 13 min |

Figures are the tool's own recheck of the chosen commit, except where a
commit is named. Runs 2 to 6 used a Liberty reader whose function evaluator
worked in place, so XOR2 and OR2 shared a footprint group. Run 4's result,
judged by sign-off, failed equivalence (118 of 563 registers' next states
differed), because setup and recovery had resized XOR2 cells to OR2. Their
timing figures are therefore not valid results. The fix copies each pin's
column before the in-place operators, with a unit test of an XOR2 against an
OR2. Run 6 was stopped for the same reason; its commit 1 gained 1% of TNS
over run 5's from rerouting 185 nets of failing paths, and the option stays off in the
block's configuration.

## Run 7

Run 7 made two commits. Commit 1 made 789 edits (351 pin swaps, 304
resizes, 66 Vt swaps, 58 hold chains and 10 clones) and rerouted 1,104 nets.
Its reroute left three hold misses, which commit 2 repaired with 215 more
edits and 278 more rerouted nets. Commit 2 is written, since commit 1 has a
bar 1 miss.

| Scene | WNS start | WNS result | TNS start | TNS result | Hold WNS start | Hold WNS result |
|---|---|---|---|---|---|---|
| func/slow | -41.3 ps | -32.2 ps | -0.538 ns | -0.284 ns | -44.5 ps | +14.5 ps |
| alt/slow | -56.3 ps | -47.2 ps | -0.898 ns | -0.567 ns | -48.9 ps | +4.5 ps |
| func/fast | +141.6 ps | +148.9 ps | 0 | 0 | -30.4 ps | +3.5 ps |
| alt/fast | +214.7 ps | +219.0 ps | 0 | 0 | -27.8 ps | +0.3 ps |

The area reserve for hold was priced at 10.63 um2 of the 20.64 um2 budget.
Chains of delay cells took 11.07 um2, resizes 2.95 um2 net of 2.30 um2 freed
by downsizing, and clones 2.17 um2, so the cell area grew from 688.06 to
704.24 um2 (+2.35%).

| Step | Time |
|---|---|
| reading inputs, checks and Liberty | 36 s |
| snapshots | 74 s |
| candidate search | 121 s |
| edits and updates | 47 s |
| two physical commits | 461 s (routing 240 s and 181 s) |
| total | 12.7 min |

Setup search ended with `no_candidate` on the 40 endpoints left. The worst
paths run from the write-back register through forwarding into the
instruction cache's address pins, 20 stages already in SLVT, and the RAMs'
clock arrives 22 ps before the launching registers'. The cell that drives a
RAM input sits on a held net and may take a Vt swap only.

## Judgement of run 7

`make eco-reference eco-judge` with run 7's output (sign-off of start,
reference and result in fresh processes; the reference rerouted 976 and 270
nets like the run's two commits):

```
bar    measure                    scene    start    reference  result   limit                       verdict
1      hold                       alt/FF   21       22         0        0 or excused                pass
1      hold                       func/SS  52       52         0        0 or excused                pass
2      setup TNS ns               alt/SS   -0.8983  -0.7582    -0.5675  >= -0.2695                  FAIL
2      setup WNS ns               alt/SS   -0.0563  -0.0495    -0.0472  >= -0.0563                  pass
2      setup TNS ns               func/SS  -0.5377  -0.4448    -0.2840  >= -0.1613                  FAIL
2      setup WNS ns               func/SS  -0.0413  -0.0345    -0.0322  >= -0.0413                  pass
3      cell area um2                       688.06   688.06     704.24   <= 708.70                   pass
4      lvs items failing                   0        0          1        <= reference, item by item  FAIL
4      routing items failing               0        1          4        <= reference, item by item  FAIL
4      router_violations                   0        2          5        <= 2                        FAIL
4      drc_stock_markers                   5232     5344       5351     <= 5344                     FAIL
logic  equiv                               pass     pass       pass     pass                        pass
logic  frozen                              n/a      pass       pass     pass                        pass
```

Every hold, slew and capacitance row of every scene is zero in the result,
so bar 1 is met, as are bar 3 and the logic checks. Bar 2 is missed: TNS fell
by 37% in alt and 47% in func against the 70% asked, with worst slack better
in both modes. The reroute alone, in the reference, gave 16% and 17%.

Bar 4 is missed by routing. The result has a short on M2 between the held
leaf clock net `clknet_leaf_8_u_core.clk_core` and the rerouted register
output `u_core.u_pipe.mem_rd_q[1]` at (28.22, 54.46) um, the same place in
runs 4 and 7, and two M2 corner-spacing markers, one of them on a net that the tool made. The
reference has one marker of its own. The tool's check after each commit
counted no marker in either, since it reads the router's own report, which
is written while the held nets are special wires with their pins
disconnected.

The picture of the edits at the end of this record is of run 14.

## Runs 8 to 10

Run 8 kept narrower cells in place, which left them out of the placements
that the change list is written from, so the run stopped when it wrote the
list; run 9 records their place. Runs 9 and 10 gave the same figures, so
the recovery's new width rule changed no choice here. Run 9's judgement
(`build/judge/core_small9`) shows bar 2 at 39% in alt and 50% in func, and
the same short as runs 4 and 7 for bar 4. Its cause is not a downsize: the
XNOR2 at the shorted pin was resized by setup from XNOR2x2 to XNOR2x1, which
Liberty makes larger and the LEF makes wider (0.648 against 0.594 um), and
the legalizer moved it one row up, where a held clock wire on M2 covers the
pin's access.

## Replay of run 9

`bin/delphinium-eco replay tests/cases/core/eco_small.toml --changes
build/core_small-eco9/changes.tcl --out build/core_small-replay9` stopped
after commit 1's legalization with

```
commit 1 placed cells away from the list: rebuffer1209 at (28890, 46710, 'MX') for (28836, 46440, 'R0');
rebuffer1203 at (28404, 46440, 'R0') for (28890, 46710, 'MX'); place1085 at (29916, 55080, 'R0') for ...
```

so the replay does not reproduce the run's placement, and its recheck
against the run's report was not reached.

## Runs 11 to 13

| Run | Code | Change | alt/SS TNS | func/SS TNS | Time |
|---|---|---|---|---|---|
| 11 | `05e4581` | each commit's own place of a cell in the change list | -0.550 ns | -0.271 ns | 13 min |
| 12 | `34021ef` | nets on macro pins free by default, hold delay allowed at a RAM pin | -0.608 ns | -0.313 ns | 14 min |
| 13 | `36e9aaf` | placed cells moved off held wires, routing check of each commit and of the input | -0.692 ns | -0.365 ns | 14.5 min |

Run 11 repeats run 9's choices and figures. With the nets on RAM pins free,
run 12 made seven edits on cells that drive RAM pins (a downsize and six pin
swaps) that runs 9 to 11 could not make, and the searches parted from there.
Its commit 1 ended at -0.628 ns in alt, against run 11's -0.523 ns. In
run 13 the new clearance step moved 41 of the 387 cells that commit 1
placed, and commit 2's 211 setup edits (149 pin swaps and 56 resizes) lost
TNS after their reroute, from -0.623 to -0.692 ns in alt. Commit 2 is still
written, because commit 1's reroute left a hold miss. In run 11, commit 2
also lost TNS (-0.523 to -0.550 ns), and in run 12 it gained (-0.628 to
-0.608 ns), so a second setup pass after a reroute gives no reliable gain
on this block.

## Replay of run 11

`bin/delphinium-eco replay tests/cases/core/eco_small.toml --changes
build/core_small-eco11/changes.tcl --out build/core_small-replay11` applied
both commits and ended clean:

```
chosen_commit: replay of build/core_small-eco11/changes.tcl; same netlist, masters and placement as .../core_small-eco11/result.odb
```

Its cell area equals the run's (704.58 um2). Since each commit is routed
again, its slack differs a little from the run's: alt/slow TNS -0.568 ns
against -0.550 ns, worst slack -45.4 ps against -45.0 ps, and no violation
that the run's report does not list. A CI trial then found a replay of the
one-commit configuration with one setup endpoint at -0.67 ps that the run
did not have; such violations within the drift margins are now reported as
`reroute_drift` and fail no replay.

## Judgement of run 13

`make eco-reference eco-judge-start eco-judge-reference eco-judge-result
eco-bars` with run 13's folders (`build/judge/core_small13`):

```
bar    measure                    scene    start    reference  result   limit                       verdict
1      hold                       alt/FF   21       21         0        0 or excused                pass
1      hold                       func/SS  52       52         0        0 or excused                pass
2      setup TNS ns               alt/SS   -0.8983  -0.7623    -0.6924  >= -0.2695                  FAIL
2      setup WNS ns               alt/SS   -0.0563  -0.0490    -0.0547  >= -0.0563                  pass
2      setup TNS ns               func/SS  -0.5377  -0.4427    -0.3649  >= -0.1613                  FAIL
2      setup WNS ns               func/SS  -0.0413  -0.0340    -0.0397  >= -0.0413                  pass
3      cell area um2                       688.06   688.06     704.65   <= 708.70                   pass
4      drc items failing                   0        1          2        <= reference, item by item  FAIL
4      routing items failing               0        1          2        <= reference, item by item  FAIL
4      router_violations                   0        1          2        <= 1                        FAIL
4      drc_violations                      0        1          2        <= 1                        FAIL
4      drc_stock_markers                   5232     5341       5378     <= 5341                     FAIL
logic  equiv                               pass     pass       pass     pass                        pass
logic  frozen                              n/a      pass       pass     pass                        pass
```

Every hold, slew and capacitance row of every scene is zero, with no
excuse. The short of runs 4 to 10 is gone, and every other bar 4 check but
routing and drc passes. One marker remains worse than the reference: an M3
corner-to-corner spacing of 20 nm between the rerouted net `_1303_` and the
held leaf clock net `clknet_leaf_10_u_core.clk_core` at (33.72, 49.58) um,
which sign-off's deck shows as M3.S.6 and its routing check as
Corner_Spacing/M3. The router's own report leaves it out, because the clock
wire is a fixed special wire while it runs. The tool's own check found it,
and the same marker in every commit. The 37 further markers of the stock
rules that sign-off does not judge (M4.S.3, M4.S.5, M5.S.5, V5.M6.AUX.2 and
the select widths) come with the result's added routing. Bar 2 is missed
at 23% in alt and 32% in func.

## Run 14

Run 14 (`860f03c`) adds the repair of markers beside held wires to run 13's
code. Its edits are run 13's, and its slack is within 0.2 ps of run 13's in
every scene. Commit 1's check found two corner-spacing markers between
rerouted nets and held clock nets, and one repair round (263 s, two nets
routed again under blockages) left none. Commit 2 had none. The clearance
step moved 22 and 3 placed cells off held wires. The run took 21 minutes on
a machine shared with the full core's run and two judgements.

```
bar    measure                    scene    start    reference  result   limit                       verdict
1      hold                       alt/FF   21       21         0        0 or excused                pass
1      hold                       func/SS  52       52         0        0 or excused                pass
2      setup TNS ns               alt/SS   -0.8983  -0.7555    -0.6922  >= -0.2695                  FAIL
2      setup WNS ns               alt/SS   -0.0563  -0.0490    -0.0547  >= -0.0563                  pass
2      setup TNS ns               func/SS  -0.5377  -0.4409    -0.3647  >= -0.1613                  FAIL
2      setup WNS ns               func/SS  -0.0413  -0.0340    -0.0397  >= -0.0413                  pass
3      cell area um2                       688.06   688.06     704.65   <= 708.70                   pass
4      drc items failing                   0        1          1        <= reference, item by item  pass
4      routing items failing               0        1          1        <= reference, item by item  pass
4      router_violations                   0        1          1        <= 1                        pass
4      drc_violations                      0        1          1        <= 1                        pass
4      drc_stock_markers                   5232     5352       5376     <= 5352                     FAIL
logic  equiv                               pass     pass       pass     pass                        pass
logic  frozen                              n/a      pass       pass     pass                        pass
```

(`build/judge/core_small14/bars.txt`, rows that read 0 in every stage
left out.) Bars 1 and 3 and the logic checks pass, and so does every bar 4
check and figure that sign-off judges. The one marker of the result is the
reference's own. Bar 4 still fails on the markers of the twelve stock rules
that sign-off leaves unjudged: 24 more than the reference, mostly
V5.M6.AUX.2 (697 against 675) and M4.S.3 (176 against 172), where the
result's extra wires meet the grid's straps. Bar 2 is missed at 23% in alt
and 32% in func, against run 9's 39% and 50%.

![run 14's edits on the reduced core](core_small_edits.png)

The picture is written by `signoff/edit_map.py` from the result's DEF and the
change list: RAMs are grey blocks, unedited cells grey dots, and edited cells
are marked by move (orange resize 279, green pin swap 270, red delay cells in
chains and single inserts, blue Vt swap 44, purple clone 17). A cell edited
more than once is counted once, under its last move.

## Remaining setup of run 14

The failing slow-corner endpoints of run 14 were broken down in both modes
by `signoff/path_breakdown.tcl` (commit `2117e89`, `make eco-breakdown
BLOCK=core_small judge_eco=build/core_small-eco14
judge_dir=build/judge/core_small14 BREAKDOWN_MODE=alt`, then `func`), on
`build/core_small-eco14/result.odb` with the run's slow SPEF and each mode's
SDC at 670 ps. Every endpoint slack equals sign-off's within 1 ps, and WNS,
TNS and the count equal those of `build/judge/core_small14/result.tns`. The
tables are `build/judge/core_small14/breakdown-alt.txt` and
`breakdown-func.txt`. Endpoints are grouped here by what they capture.

| Mode | Endpoints | Count | TNS | Slack | Stages | Clock | Cell | Wire | Slew cost | Best single | Sum of singles |
|---|---|---|---|---|---|---|---|---|---|---|---|
| alt | icache RAM `addr_in` | 8 | -365.7 | -54.7 to -38.4 | 19 to 20 | 7.4 | 605 to 621 | 10.7 to 14.4 | 0.16 to 0.56 | 0.9 to 3.7 | 1.8 to 7.5 |
| alt | icache RAM `ce_in` | 1 | -8.2 | -8.2 | 19 | 7.4 | 574 | 11.4 | 0.17 | 3.2 | 5.5 |
| alt | `ic_cur_addr` registers | 7 | -155.1 | -40.9 to -6.2 | 20 to 21 | 20.5 to 24.0 | 600 to 643 | 8.5 to 9.9 | 0.16 to 0.29 | 0.9 to 5.8 | 1.6 to 13.3 |
| alt | `dc_cur_addr` registers | 5 | -82.8 | -40.1 to -0.8 | 20 to 21 | 23.4 to 25.2 | 601 to 635 | 8.1 to 8.4 | 0.15 | 1.4 | 1.7 to 3.0 |
| alt | dcache RAM `addr_in` | 6 | -80.4 | -24.1 to -2.8 | 19 to 20 | -7.1 to -6.5 | 581 to 603 | 12.7 to 13.8 | 0.12 to 0.45 | 0.4 to 1.7 | 1.1 to 3.1 |
| func | icache RAM `addr_in` | 8 | -245.7 | -39.7 to -23.4 | 19 to 20 | 7.4 | 605 to 621 | 10.7 to 14.4 | 0.16 to 0.56 | 0.9 to 3.7 | 1.8 to 7.5 |
| func | `ic_cur_addr` registers | 5 | -65.2 | -25.9 to -0.8 | 21 | 21.0 to 23.2 | 610 to 643 | 8.5 to 9.9 | 0.16 to 0.29 | 0.9 to 5.6 | 1.6 to 7.7 |
| func | `dc_cur_addr` registers | 2 | -40.0 | -25.1 to -14.9 | 21 | 24.0 to 24.1 | 631 to 635 | 8.1 to 8.2 | 0.16 | 1.4 | 1.7 to 2.4 |
| func | dcache RAM `addr_in` | 3 | -13.7 | -9.1 to -0.5 | 19 to 20 | -7.1 to -6.5 | 593 to 603 | 12.7 to 13.8 | 0.12 to 0.45 | 0.4 to 1.7 | 1.1 to 3.1 |

Figures are in ps, with the columns of the full core's breakdown. Every path
launches at `u_pipe.wb_rd_q[1]` or `wb_rd_q[2]` and every data cell on it is
SLVT. The RAMs take a fixed 50 ps setup and have no other master.

| Figure | alt | func |
|---|---|---|
| start TNS, bar (30%), result TNS | -898.3, -269.5, -692.2 | -537.7, -161.3, -364.7 |
| TNS missing | 422.7 | 203.4 |
| cells on the paths, shared | 194, 65 | 144, 50 |
| best single change of each cell, summed | 132.6 | 82.8 |
| the same at the capturing registers | 16.9 | 8.5 |
| greedy joint pass, cells changed and TNS | 27, -559.2 | 22, -278.2 |
| bound with no wire delay | 254.4 | 161.7 |
| bound with no clock difference | 248.6 | 160.5 |

The reduced core is further from the bar than the full core, and no sizing
move closes it. The greedy joint pass gains 133.0 ps in alt and 86.5 ps in
func, a third and two fifths of the miss. Wire delay (8 to 14 ps a path)
and the clock difference (20 to 25 ps at the registers, 7.4 ps at the
instruction cache's RAM) are each smaller than the miss even if removed
outright. What is left is logic depth: 19 to 21 stages of about 30 ps from
the write-back register through forwarding into the RAM address pins, which
only restructuring would shorten. As on the full core, the trials were
timed in one scene each, and hold, the other mode and a reroute were not
checked.

## Promise against routing

In runs 11 and 13 the second commit's setup edits lost TNS once routed, so
the first commit was probed too. `logical_pass` and one physical commit were
run on the reduced start from a script (not committed; it calls the tool's
own `Repair`), with `report_checks -format json` of the failing paths taken
before the edits, after them and after the commit's routing and extraction.
Code of `a70896d`, then the same with the wire scaling of `3cf2698`.

| Commit 1, slow corner | TNS alt | TNS func |
|---|---|---|
| promised, `a70896d` | -0.5429 | -0.2605 |
| routed, `a70896d` | -0.6231 | -0.3222 |
| promised, with wire scaling | -0.5929 | -0.2986 |
| routed, with wire scaling | -0.5922 | -0.3057 |

On the paths that kept their pins from promise to routing, the arcs were
split by kind. Before the scaling, the 165 wire arcs of edited nets, whose
wire the tool estimates, took 37.8 ps in the promise and 75.1 ps once routed,
and the unedited cells that drive those nets lost 20.6 ps more. Wires the
tool did not touch gained 14.8 ps from the reroute, and the clock moved by
under 1 ps a path net of launch and capture. The cause was the estimate of
an edited net: its Steiner length and per-unit RC gave half the Elmore delay
that routing then showed, mostly on the 720 nets of pin swaps, whose
routed parasitics were thrown away for the estimate.

Each edited net is now scaled by what its own routing showed against the
same formula just before the edit (specification, Estimation). With it the
wire arcs of edited nets took 61.8 ps in the promise and 58.6 ps routed, the
promise matched the routed TNS within 0.7 ps in alt and 7 ps in func, and
the first commit routed 31 ps (alt) and 17 ps (func) better than before,
because fewer edits were made on promises that routing would not keep. The
second commit was not probed, and no judged run was made of this probe.

## Runs 15 to 17

Run 15 (`3cf2698`) added the wire scaling above, and register Vt swaps; run
16 and 17 (`e82d15b`) added joint sizing, drift commits after the first and
the repair round's fallback, and were made under hash seeds 11 and 12 from
the same snapshot (`PYTHONHASHSEED`, with the launcher no longer fixing it;
`tests/cases/core/eco_small.toml` with `threads = 3`). Slow-corner TNS in
ns, before routing (the promise) and after it:

| Run, commit | Edits | alt promised | alt routed | func promised | func routed |
|---|---|---|---|---|---|
| 14, commit 1 | 799 | | -0.6231 | | -0.3222 |
| 14, commit 2 | 212 | | -0.6922 | | -0.3647 |
| 15, commit 1 | 785 | -0.5618 | -0.5751 | -0.2773 | -0.2907 |
| 15, commit 2 | 207 | -0.5339 | -0.6022 | -0.2568 | -0.3050 |
| 16, commit 1 | 785 | -0.5618 | -0.5750 | -0.2773 | -0.2911 |
| 16, commit 2 (drift) | 6 | -0.5705 | -0.5705 | -0.2867 | -0.2867 |

Run 15's second commit still made resizes, pin swaps and clones, and gave
back 0.027 ns in alt and 0.014 ns in func against its first commit, which
its report states under `setup_given_back`; it was written for the one hold
miss that commit 1's reroute left. Its held repair round traded three
markers beside clock wires for three against signal nets that the round
had held, was kept, and left three new markers in the result. From run 16
every commit after the first is a drift commit (specification, Repair loop)
and a repair round that fails held is routed again with only the clocks
held. In run 16 commit 1's round fell back so and left no marker, and the
drift commit's five Vt swaps and one delay cell, routed with every other
wire held, kept their promise exactly and repaired the hold miss. Joint
sizing estimated 110 to 153 pairs a search and admitted none, each short of
its better single by the margin.

Runs 16 and 17 wrote the same change list (934 lines, md5
`b78017e4ca4456be0eb2364c976dbc94`) and the same figures. The walk-through of
the user guide, at `4eb28ea` in a fresh clone, gave the same figures again
(alt -0.5705 ns, func -0.2867 ns). Run 16 took 41 minutes on a machine
shared with two flows and a full-core run: commit 1's routing 14 minutes
and its repair 13 (the held round and its fallback), the drift commit's
route 21 seconds.

## Judgement of run 16

Judged like run 14 (`make eco-reference eco-judge-start eco-judge-reference
eco-judge-result eco-bars`, `build/judge/core_small16`, code of `e82d15b`):

```
2      setup TNS ns               alt/SS   -0.8983  -0.7405    -0.5705  >= -0.2695                  FAIL
2      setup WNS ns               alt/SS   -0.0563  -0.0497    -0.0484  >= -0.0563                  pass
2      setup TNS ns               func/SS  -0.5377  -0.4074    -0.2867  >= -0.1613                  FAIL
2      setup WNS ns               func/SS  -0.0413  -0.0347    -0.0334  >= -0.0413                  pass
3      cell area um2                       688.06   688.06     702.99   <= 708.70                   pass
4      drc_stock_markers                   5232     5363       5387     <= 5363                     FAIL
JUDGE FAIL: 2 setup TNS ns alt/SS; 2 setup TNS ns func/SS; 4 drc_stock_markers
```

Bars 1 and 3, logic and every other row of bar 4 pass. TNS is cut by 36.5%
in alt and 46.7% in func, against run 14's 23% and 32% and run 9's 39% and
50%. What limits it is logic depth: the breakdown of run 14 above gives 19
to 21 stages on every failing path, every cell SLVT, and a joint greedy pass
over the path cells' masters recovering a third (alt) to two fifths (func)
of the miss. The stock-rule markers are 24 over the reference's, as in run
14.

## Runs 18 and 19: setup sizing in drift commits

Runs 18 (`a1ecf49`) and 19 (`4e7f6a3`) are the reduced core's runs of the
second attempt at bar 2 on the full core (review table, Setup sizing in
drift commits): a drift commit may resize cells on the setup paths where the
new master fits in place and no pin of the rerouted nets is within the hold
margin, and each commit records its promise against routing. Run 19 also
undoes a drift commit's setup resize whose cell would meet a held signal
wire. Both ran on the reduced start rebuilt from a clean clone on a new
machine (`make eco-start-spef BLOCK=core_small`), whose sign-off figures
equal the frozen start's (alt TNS -0.8983 ns, func -0.5377 ns). They wrote
the same edits and figures.

| Run 19, commit | Edits | alt promised | alt routed | func promised | func routed |
|---|---|---|---|---|---|
| 1 | 785 | -0.5618 | -0.5750 | -0.2773 | -0.2911 |
| 2 (drift) | 19 (13 resizes, 5 Vt swaps, 1 delay cell) | -0.5734 | -0.5609 | -0.2884 | -0.2809 |

Commit 1 is run 16's. The drift commit's setup stage refused 14 to 18
resizes a round for their place or their hold room and made 13, and its
routing gained 12.5 ps in alt over the promise. Its route with every other
wire held kept 6 markers, all between one rerouted net (`_1573_`) and the
held wire of `net1155` on M2 (spacing and end-of-line keep-out), from the
router's first iteration to its sixtieth, 10.6 minutes, and then fell back
to the ordinary route. The check of resized cells against held wires, by
spacing alone, found nothing there. From `86beea3` a held route stops after
ten iterations.

The promise record of commit 1, read again from run 19's
`promise_paths.json` with the rerouted nets' names unescaped (`8870d9c`),
splits alt's loss of 13.2 ps so, in ps:

| Part | alt | func |
|---|---|---|
| launch clock | -37.8 | -17.6 |
| capture clock, setup time | +36.1 | +16.5 |
| edited cells | +4.1 | +1.2 |
| other cells | +6.0 | +2.6 |
| rerouted wires | -3.1 | -3.1 |
| other wires | +0.7 | +0.1 |
| paths changed | -19.2 | -13.5 |

Clock arrival moved by about 1.5 ps at every endpoint, at launch and
capture alike. The larger loss is in endpoints whose worst path after
routing runs through other pins than the one the logical pass had repaired.
Run 18's record was read before two faults of the record were fixed (an
endpoint in two path groups, `a72da12`, and escaped net names) and is not
given.

Both runs were judged like run 16 (`build/judge/core_small-a2` with the judge of `a1ecf49`, `build/judge/core_small-a2b` with that of `4e7f6a3`), with the same table:

```
2      setup TNS ns               alt/SS   -0.8983  -0.7324    -0.5609  >= -0.2695                  FAIL
2      setup WNS ns               alt/SS   -0.0563  -0.0494    -0.0479  >= -0.0563                  pass
2      setup TNS ns               func/SS  -0.5377  -0.4023    -0.2809  >= -0.1613                  FAIL
2      setup WNS ns               func/SS  -0.0413  -0.0344    -0.0329  >= -0.0413                  pass
3      cell area um2                       688.06   688.06     703.24   <= 708.70                   pass
4      drc_stock_markers                   5232     5361       5385     <= 5361                     FAIL
JUDGE FAIL: 2 setup TNS ns alt/SS; 2 setup TNS ns func/SS; 4 drc_stock_markers
```

Bars 1 and 3, logic and every other row of bar 4 pass. TNS is cut by 37.6%
in alt and 47.8% in func (run 16 36.5% and 46.7%, run 9 39% and 50%), and
the stock-rule markers are again 24 over the reference's. Run 19 took 32
minutes on a machine shared with two flows and a full-core run, 16 of them
in the drift commit's held route and its fallback.

## Run 20: setup guard in the first commit

Run 20 (`b5245eb`) is the reduced core's run of the third attempt at bar 2
on the full core (run record of the full core, Seventh run): the first
commit's setup pass counted every endpoint below the setup margin (5.4 ps
here) as failing, and padded with moves that cost no area. Its logical pass
promised more than run 19's (alt -0.5456 against -0.5618 ns, func -0.2637
against -0.2773 ns), and its routing took it all back and more: alt -0.6086
and func -0.3144 ns after commit 1, of which -57.7 and -50.1 ps were in
endpoints whose worst path changed. Judged like run 19
(`build/judge/core_small-a3`):

```
2      setup TNS ns               alt/SS   -0.8983  -0.7324    -0.6051  >= -0.2695                  FAIL
2      setup TNS ns               func/SS  -0.5377  -0.4062    -0.3101  >= -0.1613                  FAIL
3      cell area um2                       688.06   688.06     703.43   <= 708.70                   pass
4      drc_stock_markers                   5232     5350       5380     <= 5350                     FAIL
JUDGE FAIL: 2 setup TNS ns alt/SS; 2 setup TNS ns func/SS; 4 drc_stock_markers
```

TNS is cut by 32.6% in alt and 42.3% in func, against run 19's 37.6% and
47.8%, with bars 1 and 3 and logic still met. The guard was taken out again
(`ded127f`).

## Run 21: the second block's changes

Run 21 (`c083fb3`) takes the reduced core through the changes made for the
L2 slice: free nets on ports, bus pins read bit by bit, the fakeram's tables
read with their values (every RAM arc had read as zero in the estimator),
dependent edits dropped together, and an ordinary route stopped at eight
router iterations. It was run with `make eco-run`, `eco-reference`,
`eco-judge-reference`, `eco-judge-result` and `eco-bars` into
`build/core_small-eco-s6`, `-ref-s6` and `build/judge/core_small-s6`, with
the start's judgement copied from `build/judge/core_small-a2`.

| Figure | Start | Commit 1 before routing | Commit 1 | Commit 2 (written) |
|---|---|---|---|---|
| alt/slow TNS | -0.8983 ns | -0.5618 ns | -0.5876 ns | -0.5786 ns |
| func/slow TNS | -0.5377 ns | -0.2773 ns | -0.3003 ns | -0.2924 ns |
| edits | | 785 | | 20 |

```
2      setup TNS ns               alt/SS   -0.8983  -0.7584    -0.5786  >= -0.2695                  FAIL
2      setup TNS ns               func/SS  -0.5377  -0.4211    -0.2924  >= -0.1613                  FAIL
3      cell area um2                       688.06   688.06     703.24   <= 708.70                   pass
4      drc_stock_markers                   5232     5382       5373     <= 5382                     pass
JUDGE FAIL: 2 setup TNS ns alt/SS; 2 setup TNS ns func/SS
```

Bars 1 and 3, logic and every row of bar 4 pass, the stock-rule markers
among them for the first time (5,373 against the reference's 5,382). TNS is
cut by 35.6% in alt and 45.6% in func, against run 19's 37.6% and 47.8%.
The commit-1 promise equals run 19's to the picosecond, and routing took
back 25.8 and 23.0 ps, most of it in endpoints whose worst path changed.
The run took 12.0 minutes of tool time (27 minutes with its reference and
judgement) on a machine shared with the L2 slice's and the drop's runs.
