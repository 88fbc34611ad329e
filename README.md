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

Nothing is signed off yet. Each figure below names its run record, and the
commit of the code that made it.

| Part | State | Figures and run |
|---|---|---|
| specification, review table | written | `doc/specification.rst`, `doc/design_review.rst` |
| core block RTL and smoke test | built, smoke test passes in both modes for both configurations | 38,880 cells and 12 SRAMs in synthesis (full), 4,698 and 2 (reduced), by sign-off's count; `doc/core.rst` |
| reduced core start (670 ps) | judged by sign-off, frozen | slow-corner WNS -56.3 ps in alt (8.4% of the period), -41.3 ps in func; 52 hold misses in func, 20 to 21 in alt; `runs/core-start` (flow files of `5357a1d`, rebuilt at `a564fb2` with the same figures) |
| full core start (1100 ps) | judged by sign-off, frozen | slow-corner WNS -96.9 ps in alt (8.8% of the period), -81.9 ps in func; TNS -1.252 and -0.917 ns; 139 hold misses in func, 91 to 106 in alt; 64.9% utilization; fails sign-off's clock slew at the typical corner; `runs/core-start` (`a564fb2`) |
| tool: engine, timer sessions per corner, physical commit, loop, report, CLI | built, runs end to end on both blocks | see known issues |
| drift margins | measured on both starts | reduced: hold and setup 5.4 ps (`760b90c`); full: hold 15.1 ps, setup 6.9 ps (`c667d8f`); `doc/specification.rst`, Drift measurement |
| judge | built, tested on bad inputs, run end to end on the reduced core | `signoff/judge.py`, `runs/eco-core-small` |
| bars on the reduced core | bars 1 and 3 met; bar 2 missed (TNS cut by 35% and 46%); bar 4 and logic being judged again after a fix | `runs/eco-core-small` |
| bars on the full core | run in progress | `runs/eco-core` |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

