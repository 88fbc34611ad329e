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
| reduced core start (670 ps) | judged by sign-off, frozen | slow-corner WNS -56.3 ps in alt (8.4% of the period), -41.3 ps in func; 52 hold misses in func, 20 to 21 in alt; `runs/core-start` (flow files of `5357a1d`, rebuilt at `760b90c` with the same figures) |
| full core start (1100 ps) | judged by sign-off, frozen | slow-corner WNS -96.9 ps in alt (8.8% of the period), -81.9 ps in func; TNS -1.252 and -0.917 ns; 139 hold misses in func, 91 to 106 in alt; 64.9% utilization; fails sign-off's clock slew at the typical corner; `runs/core-start` (flow files of `5357a1d`, recorded at `ed977d9`) |
| tool: engine, timer sessions per corner, physical commit, loop, report, CLI | built, runs end to end on both blocks | see known issues |
| drift margins | measured on both starts | reduced: hold and setup 5.4 ps (`760b90c`); full: hold 15.1 ps, setup 6.9 ps (`c667d8f`); `doc/specification.rst`, Drift measurement |
| judge | built, tested on bad inputs, run end to end on both blocks | `signoff/judge.py`, `runs/eco-core-small`, `runs/eco-core` |
| bars on the reduced core | bars 1 and 3 and logic met; bar 2 missed (TNS cut by 39% in alt, 50% in func); bar 4 missed (a short beside a held clock net) | run 9 at `5d4bb8e`, judged; `runs/eco-core-small` |
| bars on the full core | bars 3 and logic met; bar 2 met in func (TNS cut by 70.0%) and missed in alt (65%); bar 1 met only with 29 hold misses excused as `protected` by the configuration; bar 4 missed (four shorts, 27 router markers against 17) | one run at `5d4bb8e`, judged; `runs/eco-core` |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. Bar 2 is missed on the reduced core. The best judged result (run 9 of
   `runs/eco-core-small`, commit `5d4bb8e`) cuts slow-corner TNS from -0.898
   to -0.550 ns in alt (39%) and from -0.538 to -0.271 ns in func (50%)
   against the 70% asked, with worst slack better in both modes. Four
   attempts were made after the timer was corrected: the area reserve priced
   by the hold planner, which gave setup area; area recovery by downsizing;
   a reroute of the failing paths' nets (1% more); and a faster search with
   the same choices. Each run ends with `no_candidate` on the 40 endpoints
   left. The worst paths run through 20 stages that the stock flow already
   made SLVT into the instruction cache's address pins, whose clock arrives
   22 ps before the launching registers', and the cell that drives a RAM
   input sits on a held net and may take a Vt swap only. The tool has no
   move that restructures logic or changes clock arrival.
2. Bar 4 is missed on both blocks. The router shorts new and rerouted nets
   against held nets (clock nets, and nets on macro pins), which are special
   wires with their pins disconnected while it runs: one short on the
   reduced core (run 9) and four on the full core, with corner-spacing
   markers beside them, none of which the reference has. On the reduced
   core the short is at the pin of an XNOR2 that setup resized to the
   XNOR2x1 master, larger in Liberty and wider in the LEF, and that the
   legalizer moved one row up under a held clock wire. The tool's own check
   after a commit reads the router's report, written while the held nets are
   special, so it counted none of these. A check of moved pins against held
   wires, a routing check of the committed database and a repair pass are
   not built.
3. On the full core (`runs/eco-core`) slow-corner TNS fell by 65% in alt and
   70.0% in func, so bar 2 is met in func only, and worst slack improved in
   both modes. Bar 1 holds only because 29 hold misses at a RAM's write-data
   pins, each driven straight from a register through a net on a macro pin,
   are excused as `protected`: the configuration holds every net on a
   macro pin (`macro_pin_nets = true`), and with those nets free a delay
   cell could mend each. A run with them free has not been made.
4. The full start fails sign-off's clock slew limit at the typical corner
   (92.6 ps against 60 ps at 29 register clock pins), a result of the stock
   tree that the frozen start keeps (`signoff/pending`).
5. Area recovery reads a slack table of every combinational cell, which took
   over 20 minutes a pass on the full core, so the full core's
   configuration leaves it out (`recover_limit = 0`). On the reduced core it
   freed 2.3 um2 a run.
6. The reduced configuration maps to 4,331 cells (4,698 in synthesis by
   sign-off's count), over the 2,000 to 3,000 planned, because its five
   pipeline stages and 32-bit bus word are not parameters. Its utilization
   after the flow is 59%, under the 65% asked, because a 63% floorplan left
   the macro placer without a solution (MPL-0040).
7. The full core has 38,880 cells in synthesis, against the requirements'
   estimate of about 45,000. No logic was added to reach it.
8. CI runs longer than its 20-minute aim. A trial of `.ci/run` in a clean
   clone of commit `cb98731`, with an empty HOME, took 49 minutes on the
   shared machine: the reduced flow about 17 of them, then the one-commit
   repair, its reference, three sign-off judgements, the faults (all three
   caught) and 226 unit and judge tests, all passing. Its judge printed JUDGE
   FAIL, as expected of one commit: the reroute left one hold miss at
   alt/FF, which a second commit repairs in the full configuration, besides
   bars 2 and 4 as items 1 and 2 say.
9. The hold repair's last resorts in the specification (offering blocking
   setup paths to the setup pass before `no_setup_room`, unlocking
   neighbours before `no_site`) are not built. No run has needed them: every
   hold miss of both reduced-core judgements was repaired.
10. The last commit inserts delay cells where no Vt swap clears a hold miss,
    but routes them with the ordinary commit, which may move neighbouring
    wires. Holding every other wire, as the specification says, is not built.
11. `replay` of a run's change list does not reproduce the run's placement
    on the reduced core. Replaying run 9's list (`5d4bb8e`) stopped after
    commit 1 with the error that four cells (rebuffer1209, rebuffer1203,
    place1085, rebuffer1237) were legalized away from the places the list
    gives, so the promise of the same netlist, masters and placement fails,
    and the replay's own recheck was not reached. The judge's reroute-only
    references, which place nothing, replay as they should.
12. Two cases of the timer sessions' review have no test yet: a child timer
    that stops in mid-run and one that cannot start (`doc/design_review.rst`).
13. The IHP SG13G2 L2 block of the second release is not built.
14. Candidate order still depends on set iteration in places. The launcher
    fixes the hash seed so that runs repeat, but the order itself is not yet
    made independent of it.
15. CI plants three live faults (in the tool's area ledger, in the hold
    planner and in the func mode's SDC). Of the other two rows of
    `tests/faults/table.csv`, one is shown equivalent and one was retired when
    the hold planner's line was rewritten.
16. The judge compares bar 4's items by their printed figures with no
    tolerance, so the full core's clock slew at the typical corner, 92.62 ps
    in the result and 92.619 ps in the reference, fails the clocks row.
17. The input checks of `check`, `run` and `replay` (missing corner, SPEF
    that does not match the database, unrouted or unplaced objects, SDC
    errors, cells without Liberty at a corner, a netlist that does not match,
    clock nets that cannot be held) have no test of their own yet, one per
    kind, that checks the message and that the input is left unchanged. The
    run on the full core did stop on one of them, a tag RAM without Liberty
    in an early version of its configuration, with the file and instance
    named.
