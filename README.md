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

## Tests

The test command is `.ci/run`. It installs pytest, then runs the smoke test of
the core block (Verilator, both configurations, both modes), takes the reduced
core through the stock flow, runs the tool on it end to end with one physical
commit (`tests/cases/core/eco_ci.toml`), makes its reference reroute and judges
both, plants the drawn faults in copies of the project, and ends with the unit
tests (`make unit`). A missed bar is printed and left to the known issues
below; a judge that gives no verdict fails CI.

Other targets:

| Target | Action |
|---|---|
| `make smoke` | lint and smoke test of the core block |
| `make unit` | unit tests of the tool and the judge |
| `make core-small-flow`, `make core-flow` | stock flow of the reduced and full core (`PERIOD=ps` overrides the period) |
| `make core-small-start`, `make core-start` | sign-off judgement of a start |
| `make eco-all BLOCK=core_small` | tool run, reference reroute and judgement of one block |
| `make faults` | plants each drawn fault of `tests/faults/table.csv` in a copy and runs its check |

## Status

Figures below come from commits `5357a1d` (start) and `0203352` (first repair) and the run records named with each.
Nothing is signed off yet.

| Part | State | Figures and run |
|---|---|---|
| specification, review table | written | `doc/specification.rst`, `doc/design_review.rst` |
| core block RTL and smoke test | built, smoke test passes in both modes for both configurations | 38,267 cells and 12 SRAMs after synthesis (full), 4,578 and 2 (reduced), `doc/core.rst` |
| reduced core start (670 ps) | judged by sign-off, frozen | slow-corner WNS -56.3 ps in alt (8.4% of the period), -41.3 ps in func; hold misses in both modes; no slew or capacitance violation; `runs/core-start` |
| full core start (1100 ps) | in the stock flow, not judged | `runs/core-start` |
| tool: engine, session, physical commit, loop, report, CLI | built, runs end to end on the reduced core | see known issues |
| judge | built, tested on bad inputs, run end to end on a small test design only | `signoff/judge.py` |
| bars on the reduced core | bar 3 and logic met; bars 1, 2 and 4 missed | slow TNS -0.898 to -0.718 ns (alt), -0.538 to -0.376 ns (func); `runs/eco-core-small` |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. The full core's start is not judged. Its stock flow at 1100 ps and 63%
   utilization was still running when this was written (the tree and its
   repair alone took 85 minutes on three shared cores), so the 5 to 10%
   window, the cell count after the flow and the freeze of the full block are
   open.
2. The tool's timer view does not yet agree with sign-off on hold and at the
   fast corner. The tool times every mode at every corner in one OpenSTA
   session, as the plan says, but with two corners in one session the divided
   bus clock and the forwarded clock take latencies that a session of one
   corner does not give. On the reduced start the tool reads func/slow hold
   WNS as -194 ps where sign-off reads -44.5 ps, while its slow-corner setup
   WNS equals sign-off's in both modes. A probe session with both modes at the
   slow corner alone gave exactly sign-off's setup and hold WNS in each mode
   (-41.3 and -44.5 ps in func, -56.3 and -48.9 ps in alt), so the fix is one
   timer session per corner, each holding every mode. Until then the tool's
   hold repair works on a wrong inventory.
3. On the reduced core the first judged repair missed bars 1, 2 and 4
   (`runs/eco-core-small`): hold misses stayed (see 2), slow-corner TNS fell
   by 20% in alt and 30% in func against the 70% asked, and the result has
   three more of sign-off's unjudged stock DRC markers than the reference.
   The reroute-only reference and the result each carry one router marker
   that the start lacks and that the tool's own post-route check did not
   report. The full core has not been repaired.
4. The reduced configuration maps to 4,331 cells (4,578 with buffers and
   ties), over the 2,000 to 3,000 planned, because its five pipeline stages
   and 32-bit bus word are not parameters. Its utilization after the flow is
   59%, under the 65% asked, because a 63% floorplan left the macro placer
   without a solution (MPL-0040). The full block's floorplan was raised to 63%
   for the same reason.
5. The full core maps to 38,267 cells, against the requirements' estimate of
   about 45,000. No logic was added to reach it.
6. A detailed reroute of one commit took 490 s on the reduced core on a loaded
   machine, against the plan's 2 minutes per 10,000 cells. A trial of `.ci/run`
   in a clean clone on the shared machine took about 35 minutes for the
   reduced flow and 63 minutes for the rest (repair, reference, three sign-off
   judgements, faults and unit tests), far over the 20-minute aim. It ended
   with every fault caught, 135 unit and judge tests passing and the bars
   missed as item 3 says.
7. The drift margins are the configuration's defaults. The drift measurement
   between the full start and its reroute-only reference has not been run,
   because the full start does not exist yet.
8. The hold repair's last resorts of the specification (offering blocking
   setup paths to the setup pass before `no_setup_room`, unlocking
   neighbours before `no_site`) are specified but not built.
9. Replay of a run's change list has been shown to reproduce the netlist,
   masters and placement on a small test design only, not on the core.
10. The IHP SG13G2 L2 block of the second release is not built.
11. Only three faults are drawn for CI (two in the tool, one in a mode SDC).
12. Candidate order still depends on set iteration in places. The launcher
    fixes the hash seed so that runs repeat, but the order itself is not yet
    made independent of it.
13. The hold planner places one delay cell per insertion point and splits a
    fix over three points at most, so a miss larger than three of the largest
    delay cells is left as `no_candidate`. The first reduced-core run left 369
    hold misses so, but on the two-corner timer's inflated figures.
14. The first reduced-core run spent 26 of its 46 minutes in candidate search,
    which has not been profiled (`runs/eco-core-small`).
