# delphinium-eco

delphinium-eco is a post-route timing ECO tool. It takes a routed and
extracted block, chooses its own edits (Vt swap, sizing, buffering, cloning,
pin swap and hold delay), places and routes them incrementally, extracts
again and times every mode at both corners before it reports anything. It
writes a change list that replays on a fresh database, the edited design and
a report that gives a reason for every violation it leaves.

The engine is Python running inside `openroad -python`, with Tcl procedures
for the timing queries. Selection and estimation are plain Python and NumPy.
The specification is `doc/specification.rst`, the plan review's findings and
their fixes are in `doc/design_review.rst`, and the ASAP7 test block is
described in `doc/core.rst`.

## Use

```
bin/delphinium-eco check CONFIG
bin/delphinium-eco run CONFIG --out DIR
bin/delphinium-eco replay CONFIG --changes DIR/changes.tcl --out DIR2
bin/delphinium-eco replay CONFIG --changes DIR/changes.tcl --reroute-only --out DIR3
bin/delphinium-eco report DIR
```

The run configuration is described in the specification, section Run
configuration. `tests/cases/core/eco_small.toml` is a complete example.
The user guide in `doc/` takes a new block from its inputs and run
configuration through the commands, their exit codes and the report to the
replay, the reroute-only reference and the judgement.

## Tests

The test command is `.ci/run`. It installs pytest and runs the unit and
judge tests (`make unit`) and the smoke test of the core block (Verilator,
both configurations, both modes). It then takes the reduced core through
the stock flow, and runs side by side the input checks on bad copies of the
reduced start (`make input-checks`), the tool end to end with one physical
commit (`tests/cases/core/eco_ci.toml`) and sign-off of the start. The run's
reference reroute and its replay follow, the replay required to give the
run's netlist, masters and placement, and then sign-off of reference and
result and the table of bars. Last, the drawn faults are planted in copies
of the project. A missed bar is printed and left to the known issues below;
a judge that gives no verdict fails CI.

Other targets:

| Target | Action |
|---|---|
| `make smoke` | lint and smoke test of the core block |
| `make unit` | unit tests of the tool and the judge |
| `make input-checks` | `check`, `run` and `replay` on bad copies of the reduced start, and the held-net comparison |
| `make core-small-flow`, `make core-flow` | stock flow of the reduced and full core (`PERIOD=ps` overrides the period) |
| `make core-small-start`, `make core-start` | sign-off judgement of a start |
| `make eco-all BLOCK=core_small` | tool run, reference reroute and judgement of one block |
| `make eco-replay BLOCK=core_small` | replay of the run's change list, compared with the run's database |
| `make faults` | plants each drawn fault of `tests/faults/table.csv` in a copy and runs its check |

## Status

Nothing is signed off yet. Each figure below names its run record, and the
commit of the code that made it.

| Part | State | Figures and run |
|---|---|---|
| specification, review table | written | `doc/specification.rst`, `doc/design_review.rst` |
| core block RTL and smoke test | built, smoke test passes in both modes for both configurations | 38,880 cells and 12 SRAMs in synthesis (full), 4,698 and 2 (reduced), by sign-off's count; `doc/core.rst` |
| reduced core start (670 ps) | judged by sign-off, frozen | slow-corner WNS -56.3 ps in alt (8.4% of the period), -41.3 ps in func; 52 hold misses in func, 20 to 21 in alt; `runs/core-start` (flow files of `5357a1d`, rebuilt at `760b90c` with the same figures) |
| full core start (1100 ps) | judged by sign-off, frozen | slow-corner WNS -96.9 ps in alt (8.8% of the period), -81.9 ps in func; TNS -1.252 and -0.917 ns; 139 hold misses in func, 91 to 106 in alt; 64.9% utilization; fails sign-off's clock slew at the typical corner; `runs/core-start` (flow files of `5357a1d`, recorded at `ed977d9`) |
| tool: engine, timer sessions per corner, physical commit, loop, report, CLI | built, runs end to end on both blocks | see known issues |
| drift margins | measured on both starts | reduced: hold and setup 5.4 ps (`760b90c`); full: hold 15.1 ps, setup 6.9 ps (`c667d8f`); `doc/specification.rst`, Drift measurement |
| judge | built, tested on bad inputs, run end to end on both blocks | `signoff/judge.py`, `runs/eco-core-small`, `runs/eco-core` |
| replay | reproduces the run's netlist, masters and placement on the reduced core | replay of run 11 at `05e4581`; `runs/eco-core-small` |
| bars on the reduced core | bars 1 and 3 and logic met; bar 2 missed (TNS cut by 23% in alt, 32% in func; 39% and 50% at best, run 9); bar 4 met for every check and figure that sign-off judges, missed on 24 more markers of the stock rules that it leaves unjudged | run 14 at `860f03c`, judged; `runs/eco-core-small` |
| bars on the full core | bars 1, 3 and 4 and logic met, with no violation excused and no routing or drc marker; bar 2 met in func (TNS cut by 70.8%) and missed in alt (65.4%) | third run, at `860f03c`, judged (the second, at `36e9aaf`, gave the same bars); `runs/eco-core` |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. Bar 2 is missed on the reduced core. The best judged result (run 9 of
   `runs/eco-core-small`, commit `5d4bb8e`, nets on macro pins held) cut
   slow-corner TNS by 39% in alt and 50% in func; the latest (run 14,
   `860f03c`) by 23% and 32%, against the 70% asked, with worst slack better
   than the start's in both modes. The attempts were the area reserve priced
   by the hold planner, area recovery by downsizing, a reroute of the failing
   paths' nets, a faster search with the same choices, and freeing the nets
   on RAM pins. The search ends with `no_candidate`. The worst paths run
   through 17 to 20 cells, all SLVT already, from the write-back register
   through forwarding into the instruction cache's address pins, whose clock
   arrives 22 ps before the launching registers'. The tool has no move that
   restructures logic or changes clock arrival.
2. Bar 2 is missed in alt on the full core (third run, `860f03c`): TNS fell
   from -1.252 to -0.433 ns (65.4%), against -0.376 ns, while func met it
   (70.8%). The 13 alt endpoints left end the ripple of the program
   counter's 64-bit increment after a branch compare, 45 cells in series,
   all SLVT, which only a restructured adder would shorten.
3. In a commit after the first, the setup pass's edits did not keep their
   promise once rerouted on the reduced core: commit 2 lost TNS in runs 11
   and 13 (by 0.027 and 0.069 ns in alt) and gained in run 12 (0.020 ns).
   The commit is written all the same, because commit 1's reroute left a
   hold miss that it repairs.
4. Bar 4 on the reduced core fails only on the markers of the twelve stock
   rules that sign-off does not judge (run 14: 5,376 against the
   reference's 5,352, mostly V5.M6.AUX.2 and M4.S.3 where added wires meet
   the grid's straps). The judge counts them like any other marker.
5. The full start fails sign-off's clock slew limit at the typical corner
   (92.6 ps against 60 ps at 29 register clock pins), a result of the stock
   tree that the frozen start keeps (`signoff/pending`).
6. Each repair round of markers beside held wires is a detailed routing of
   the whole block: 4.4 minutes on the reduced core's commit 1 (run 14) and
   13.7 minutes on the full core's (third run, `860f03c`), on a shared
   machine. The router takes no region.
7. The clearance from held wires counts a held M2 shape over any M1 pin of a
   placed cell, which is cautious: it moved 92 placed cells on the full
   core's commit 1 and 22 on the reduced core's.
8. Area recovery reads a slack table of every combinational cell, which took
   over 20 minutes a pass on the full core, so the full core's
   configuration leaves it out (`recover_limit = 0`). On the reduced core it
   freed 2.3 um2 a run.
9. The reduced configuration maps to 4,331 cells (4,698 in synthesis by
   sign-off's count), over the 2,000 to 3,000 planned, because its five
   pipeline stages and 32-bit bus word are not parameters. Its utilization
   after the flow is 59%, under the 65% asked, because a 63% floorplan left
   the macro placer without a solution (MPL-0040).
10. The full core has 38,880 cells in synthesis, against the requirements'
    estimate of about 45,000. No logic was added to reach it.
11. CI runs longer than its 20-minute aim. A trial of `.ci/run` in a clean
    clone of commit `b90a081`, with an empty HOME, passed in 50 minutes on a
    machine shared with a full-core judgement; the reduced flow takes about
    17 of them. Its judge printed JUDGE FAIL, as expected of one commit: the
    reroute left one hold miss at alt/FF, which a second commit repairs in
    the full configuration, besides bar 2 and the stock-rule markers as items
    1 and 4 say. The input checks, the replay's comparison and the three
    planted faults passed.
12. The hold repair's last resorts in the specification (offering blocking
    setup paths to the setup pass before `no_setup_room`, unlocking
    neighbours before `no_site`) are not built. No run has needed them.
13. The last commit inserts delay cells where no Vt swap clears a hold miss,
    but routes them with the ordinary commit, which may move neighbouring
    wires. Holding every other wire, as the specification says, is not built.
14. The IHP SG13G2 L2 block of the second release is not built.
15. Candidate order still depends on set iteration in places. The launcher
    fixes the hash seed so that runs repeat, but the order itself is not yet
    made independent of it.
16. CI plants three live faults (in the tool's area ledger, in the hold
    planner and in the func mode's SDC). Of the other two rows of
    `tests/faults/table.csv`, one is shown equivalent and one was retired when
    the hold planner's line was rewritten.
17. The tests of the input checks pick their objects by pattern (the first
    AND2 instance, the first leaf clock net), and test `replay` only with
    `--reroute-only`. A full replay is shown by `make eco-replay` instead.
18. A child timer that starts again after a commit writes over the log of
    the one before it.
19. A replay that fails midway has no test that its report keeps the figures
    of the sessions it had.
