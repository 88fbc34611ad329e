# delphinium-eco

delphinium-eco is a post-route timing ECO tool. It takes a routed and
extracted block, chooses its own edits (Vt swap, sizing, buffering, cloning,
pin swap and hold delay), places and routes them incrementally, extracts
again and times every mode at both corners before it reports anything. It
writes a change list that replays on a fresh database, the edited design and
a report that gives a reason for every violation it leaves.

The engine is Python running inside `openroad -python`, with Tcl procedures
for the timing queries. Selection and estimation are plain Python and NumPy.
The specification is `doc/specification.rst`, the user guide
`doc/user_guide.rst`, the plan review's findings and their fixes are in
`doc/design_review.rst`, the ASAP7 test block is described in `doc/core.rst`
and the IHP SG13G2 L2 slice in `doc/l2.rst`.

## Use

```
bin/delphinium-eco check CONFIG
bin/delphinium-eco run CONFIG --out DIR
bin/delphinium-eco replay CONFIG --changes DIR/changes.tcl --out DIR2
bin/delphinium-eco replay CONFIG --changes DIR/changes.tcl --reroute-only --out DIR3
bin/delphinium-eco report DIR
```

The user guide takes a new block from its inputs and run configuration
through the commands, their exit codes and the report to the replay, the
reroute-only reference and the judgement. `tests/cases/core/eco_small.toml`
is a complete run configuration, and `tests/cases/l2/eco.toml` one for a
block in IHP SG13G2 with one Vt.

## Tests

The test command is `.ci/run`. It installs pytest and runs one make graph
(`make ci`), whose steps start as soon as what they read is built. Beside
the stock flow of the CI block run the unit and judge tests (`make unit`)
and the smoke tests of the core block (Verilator, both configurations, both
modes, and a lint and a shift test of the CI block), of the core's netlist
drop and of the L2 slice, whose testbench also lands each reset on chosen
clock edges in a shadow copy of the slice. The CI block, `core_ci`, is the core with a 12-bit datapath, four
registers and the reduced block's two SRAMs, at 650 ps (`doc/core.rst`,
`runs/core-ci-start`). Beside it runs the IHP SG13G2 CI block, `l2_ci`,
the reduced L2 slice with one tag and one data SRAM under a floorplan of its
own, at 9.5 ns (`runs/l2-ci-start`): its flow, start judgement, one-commit
tool run, replay, reference and their judgement, so that a change that
breaks one-Vt sizing, IHP delay cells or IHP extraction fails CI. Once its start is built, the checks on bad copies of
it (`make input-checks`), the held-wire routing and the hold repair's last
resorts on cases cut from it (`make held-checks`, `make hold-resorts`),
sign-off of the start, the drawn faults planted in copies of the project,
and the tool end to end with one physical commit
(`tests/cases/core/eco_ci.toml`) run side by side. The run's replay, its
reference reroute and sign-off of the result start when the run ends, the
replay required to give the run's netlist, masters and placement, and
sign-off of the reference when the reference ends. The paths from the L2
slice's synchronized core reset through the gate that closes its FIFO ports
are timed on the IHP block's judged start and result (`make
l2-reset-gate`). The tables of bars of both blocks come last. A missed bar is printed and left to the known issues below; a judge
that gives no verdict fails CI. Each step's wall time is written to
`build/ci-times.txt`. The reduced core keeps its frozen start, figures and
targets, outside CI.

Other targets:

| Target | Action |
|---|---|
| `make smoke`, `make smoke-drop`, `make l2-smoke` | lint and smoke tests of the core, its netlist drop and the L2 slice |
| `make unit` | unit tests of the tool and the judge |
| `make input-checks`, `make held-checks`, `make hold-resorts` | checks on bad copies of the CI block's start and cases cut from it |
| `make core-ci-flow`, `make core-small-flow`, `make core-flow`, `make core-drop-flow`, `make l2-flow` | stock flow of a block (`PERIOD=ps` overrides the period) |
| `make core-ci-start`, `make core-small-start`, `make core-start`, `make core-drop-start`, `make l2-start` | sign-off judgement of a start |
| `make eco-all BLOCK=core_small` | tool run, reference reroute and judgement of one block |
| `make ci` | CI's make graph, from the CI block's flow to its sign-off, the checks and the faults |
| `make eco-replay`, `make eco-judge-replay` | replay of the run's change list, compared with the run's database, and its judgement |
| `make release BLOCK=core` | one block from its sources: stock flow, tool run, reference, replay, every judgement and both tables of bars |
| `make eco-breakdown BLOCK=core` | stage-by-stage breakdown of the failing setup endpoints of a result |
| `make model` | the L2 slice's protocol models (rumur, outside CI) |
| `make l2-faults`, `make faults` | faults planted in copies of the L2 RTL, and the drawn faults of `tests/faults/table.csv` |
| `make l2-reset-gate BLOCK=l2 STAGE=result` | paths from the L2 slice's synchronized core reset through its FIFO gate, on one judged stage |

## Status

Release 2 is the code of `02cb90b`. Its release runs, `make release` for
the full core, the netlist drop and the L2 slice, each in a fresh clone
with an empty build folder on a new machine, went through in one command
each and are recorded in `runs/release-2`. On the full core bars 1, 3 and
4 and the logic checks are met with no violation excused, and bar 2 is met
in func (slow-corner TNS cut by 73.6%) and not in alt (67.8%, known issue
2), as in release 1.0. On the L2 slice bars 2 (70.02%, 0.41 ns inside the
bar), 3 and 4 and the logic checks are met, and bar 1 is missed on two fast
hold misses and two slow slew pins at SRAM inputs (known issue 16).
On the netlist drop, run with the core's configuration and margins and
nothing changed but the paths, bars 1, 2 (74.5% in alt, 90.8% in func) and
3 and the logic checks are met, and bar 4 is missed on stock-rule markers
alone, which sign-off does not judge (known issue 4). The replay
of each change list gives the run's netlist, masters and placement and the
same verdict on every bar, but for one alt hold miss of 1.1 ps in the
drop's replay, made by its own routing.
Release 1.0 is the code of `72159ea` (`runs/core-release`), with the same
verdicts on the full core (alt 68.1%).

After release 2 the test blocks' RTL was mended: the CI core's shifts take b
mod `XLEN` (`c9eea1a`), and the L2 slice's reset crossings change only at
clock edges, with the synchronized core reset closing its FIFO ports
(`c9eea1a`, `84227dc`). The full core's, the drop's and the reduced core's
netlists are unchanged (`runs/core-start`, Shift amount mend), so their
starts and release 2's figures stand. The remainder left the CI core's start
at 610 ps short by 18.1% of its period, so its period was chosen again by
the same rule, at 650 ps (`runs/core-ci-start`, Period after the shift
mend). The L2 slice was laid out again from
the RTL of `84227dc`, and the tool, run on the new start by `make release`
with the code of release 2, meets bars 2 (TNS cut by 98.4%), 3 and 4 and
the logic checks, and misses bar 1 on seven fast hold misses and one
capacitance pin at SRAM pins (`runs/l2-reset-mend`, known issue 16).
Each figure below names its run record and the commit of the code that made
it.

| Part | State | Figures and run |
|---|---|---|
| specification, user guide, review table | written | `doc/specification.rst`, `doc/user_guide.rst` (followed from a clean checkout on the reduced start at `4eb28ea`), `doc/design_review.rst` |
| core block RTL and smoke test | built, smoke test passes in both modes for both configurations | 38,880 cells and 12 SRAMs in synthesis (full), 4,698 and 2 (reduced), by sign-off's count; `doc/core.rst` |
| reduced core start (670 ps) | judged by sign-off, frozen | slow-corner WNS -56.3 ps in alt (8.4% of the period), -41.3 ps in func; 52 hold misses in func, 20 to 21 in alt; `runs/core-start` (flow files of `5357a1d`, rebuilt at `760b90c` with the same figures) |
| CI starts (`core_ci`, 650 ps; `l2_ci`, 9.5 ns) | judged by sign-off; built from their sources in every CI run | 3,166 cells and 2 SRAMs in synthesis by sign-off's count; slow-corner WNS -63.4 ps in alt (9.8% of the period), -48.4 ps in func (7.4%); TNS -1.441 and -0.856 ns; 58 hold misses in func, 26 in alt; 58.7% utilization; power 10.17 mW and 0.58% drop on the shift bench; `runs/core-ci-start` (code of `fd51cab`). `l2_ci`: 4,459 cells and 2 SRAMs, slow-corner WNS -725.9 ps (7.6%), TNS -256.1 ns, one hold miss; `runs/l2-ci-start` (RTL of `84227dc`); figures of both in `runs/signoff.csv` |
| full core start (1100 ps) | judged by sign-off, frozen | slow-corner WNS -96.9 ps in alt (8.8% of the period), -81.9 ps in func; TNS -1.252 and -0.917 ns; 139 hold misses in func, 91 to 106 in alt; 64.9% utilization; fails sign-off's clock slew at the typical corner; `runs/core-start` (flow files of `5357a1d`, recorded at `ed977d9`) |
| core netlist drop (critical-word-first refill, 1100 ps) | built, smoke test passes; start judged by sign-off and frozen | 39,311 cells by sign-off's count; slow-corner WNS -61.2 ps in alt (5.6% of the period), -46.2 ps in func; TNS -1.015 and -0.628 ns; 152 hold misses in func, 92 in alt; 64.8% utilization; `runs/core-drop-start` (flow files of `c40c007`); run configuration `tests/cases/core/eco_drop.toml` written before any run |
| L2 slice (IHP SG13G2) | RTL, specification, testbench and protocol models built; smoke test passes; start at 11.6 ns judged by sign-off and frozen, rebuilt from the RTL with both reset crossing mends; run configuration written from the user guide; the tool's timer agrees with sign-off on every figure of both scenes | 44,036 cells in the flow's synthesis by sign-off's count, 8 SRAMs, two clocks; `make model` passes both models (`b3d3e0f`); slow-corner WNS -0.583 ns (5.03% of the period), TNS -835.3 ns; 8 to 22 hold misses at SRAM inputs; 3 slew and 14 capacitance pins over at the slow corner; the reset gate's paths meet at every corner; utilization and power not judged on this start; `doc/l2.rst`, `runs/l2-start` (RTL of `84227dc`, flow files of `c9eea1a`; the first start, RTL of `ab7e017`, had WNS -0.878 ns and TNS -2,052 ns) |
| tool: engine, timer sessions per corner, physical commit, loop, report, CLI | built, runs end to end on both core configurations | see known issues |
| drift margins | measured on both core starts, the CI block and the L2 slice | reduced: hold and setup 5.4 ps (`760b90c`); full: hold 15.1 ps, setup 6.9 ps (`c667d8f`); L2: hold 56.3 ps, setup 131.6 ps (`0a30f75`); CI core: hold 5.3 ps, setup 2.7 ps, measured at 610 ps before the shift mend and kept at 650 ps (known issue 36); `doc/specification.rst`, Drift measurement |
| judge | built, tested on bad inputs, run end to end on both core configurations | `signoff/judge.py`, `runs/eco-core-small`, `runs/eco-core` |
| replay | reproduces the run's netlist, masters and placement on all three release blocks, each judged; the verdicts equal the run's on the full core and the L2 slice, and the drop's replay has one alt hold miss of 1.1 ps from its own routing | release 2: full core alt -0.4126 ns against the run's -0.4025 ns, L2 slice -502.2 ns against -615.2 ns, drop alt -0.2418 ns against -0.2588 ns (`runs/release-2`); release 1.0 (`runs/core-release`); reduced run 11 at `05e4581` |
| repeatability | two runs of the reduced core under hash seeds 11 and 12 wrote the same change list; the release run on a new machine gave the fifth run's edits and figures; release 2's runs wrote the same change lists as the tenth run (full core) and as an earlier start on another machine (drop, L2 slice) | runs 16 and 17 at `e82d15b` (`runs/eco-core-small`); `runs/core-release`, `runs/release-2` |
| bars on the reduced core | bars 1, 3 and 4 and logic met, the stock-rule markers among them; bar 2 missed (TNS cut by 35.6% in alt, 45.6% in func) | run 21 at `c083fb3`, judged; `runs/eco-core-small` (runs 18 and 19: 37.6% and 47.8%, stock-rule markers 24 over) |
| bars on the full core, release 1.0 | bars 1, 3 and 4 and logic met, with no violation excused and no routing or drc marker (area +1.35%); bar 2 met in func (TNS cut by 73.9%) and not met in alt (68.1%, 24 ps of TNS short); the replay of the change list gives the same verdicts | release run of `72159ea`, judged; `runs/core-release` |
| bars on the full core, release 2 | bars 1, 3 and 4 and logic met with no violation excused (area +1.39%); bar 2 met in func (73.6%) and not in alt (67.8%, 27 ps of TNS short); the replay gives the same verdicts | release run of `02cb90b`, judged; `runs/release-2` (same change list and judged figures as the tenth run at `378bd71`, `runs/eco-core`; best alt figure 68.6%, sixth run at `4e7f6a3`) |
| bars on the core's netlist drop, release 2 | bars 1, 2 and 3 and logic met with no violation excused (TNS cut by 74.5% in alt, 90.8% in func, area +1.25%); bar 4 met for every check that sign-off judges and missed on 128 more stock-rule markers than the reference; the replay adds one alt hold miss of 1.1 ps | release run of `02cb90b`, judged with its reference and replay; `runs/release-2` (second run at `2c14779`, `runs/eco-core-drop`) |
| bars on the L2 slice, new start of `84227dc` | bar 2 met (TNS -835.3 to -13.6 ns, 98.4%; WNS -0.187 ns against -0.583 ns), bar 3 met (+0.75%), bar 4 met in substance (no router, drc or antenna fault, where the reference has one spacing fault; the judge prints FAIL on that fault's items, known issue 34), logic met; bar 1 missed on 7 fast hold misses and 1 slow capacitance pin at SRAM pins; the replay gives the same verdicts on bars 1 to 3 and passes bar 4 | `make release` of `84227dc`, result and replay judged again alone after the out-of-memory killer stopped them; `runs/l2-reset-mend`. On the first start, release 2 (`02cb90b`, `runs/release-2`): bars 2 (70.02%), 3 and 4 met, bar 1 missed on 4 SRAM pins |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

1. Bar 2 is missed on the reduced core. Runs 18 and 19 (`a1ecf49`,
   `4e7f6a3`, judged) cut slow-corner TNS by 37.6% in alt and 47.8% in
   func, against the 70% asked, with worst slack better than the start's in
   both modes, and run 21 (`c083fb3`, judged) by 35.6% and 45.6% with the
   same promise before routing; run 9 (`5d4bb8e`) gave 39% and 50% with the nets on RAM pins
   held, so the figures have not come back to run 9's. Every failing path
   runs through 19 to 21 SLVT cells (breakdown of run 14 in
   `runs/eco-core-small`), and a joint greedy pass over the masters of the
   path cells recovers a third (alt) to two fifths (func) of the miss. The
   first commit's routing takes back 13 ps of alt TNS, most of it in
   endpoints whose worst path changes (promise record of run 19). The tool
   has no move that restructures logic or changes clock arrival.
2. Bar 2 is not met in alt on the full core, after three attempts. The best
   figure is the sixth run's (`4e7f6a3`, judged): slow-corner TNS
   from -1.2519 to -0.3936 ns (68.6%) against -0.3756 ns, 18 ps short,
   while func meets it (74.5%). Release 1.0's run (`72159ea`) gives -0.3997 ns
   (68.1%) and release 2's (`02cb90b`) -0.4025 ns (67.8%). The attempts were: register Vt swaps, joint sizing and wire
   scaling of edited nets (fifth run, 68.1%); resizes in the drift commit on
   the routed parasitics, with the promise record (sixth run, 68.6%); and a
   guard that padded endpoints up to the setup margin in the first commit
   (seventh run, worse at -0.4398 ns after commit 1, and taken out again).
   What limits it: the 13 endpoints left end 37 to 39 SLVT stages through a
   branch compare and an AND or MAJ ripple, with cell delay 98.5% of each
   path (breakdown of the third run), and commit 1's routing takes back
   48 ps of its promise, 28 ps in endpoints whose worst path changes and
   20 ps in four endpoints that pass before routing and fail after it. The
   tool has no move that restructures a chain or moves clock arrival.
3. Release 1.0's run stopped once: the replay's detailed routing was killed
   for memory while two other full-core runs shared the machine, and the
   replay, the judgements and the bars were then run by hand in the same
   clone (`runs/core-release`). Release 2's runs went through in one
   command each (`runs/release-2`).
4. Bar 4 on the reduced core failed in runs 16 to 20 on the markers of the
   twelve stock rules that sign-off does not judge (run 16: 5,387 against
   the reference's 5,363, mostly V5.M6.AUX.2 and M4.S.3 where added wires
   meet the grid's straps), and run 21 passes them (5,373 against 5,382), a
   difference in the reference's routing as much as the result's. The
   drop's runs fail bar 4 on them alone (second run 11,563 against the
   reference's 11,385, release 2 11,524 against 11,396). The judge counts them like any other marker.
5. The full start fails sign-off's clock slew limit at the typical corner
   (92.6 ps against 60 ps at 29 register clock pins), a result of the stock
   tree that the frozen start keeps (`signoff/pending`). The tool does not
   time the typical corner, so a register's Vt swap is kept off any clock net
   whose slew at the slow corner reaches 85% of the worst, a relative rule.
6. A repair round of markers beside held wires first routes the marked nets
   with every other wire held, but the router is as blind to corner spacing
   against those held signal nets, and the round then usually falls back to
   a whole-block route with only the clocks held: the release run's commit 1
   spent 19 minutes so (18 for its route). From `86beea3` a route with
   every other wire held stops after ten router iterations, where the sixth
   run's drift commit spent 18 minutes on four markers it could not mend;
   the cap has run on the seventh run and the reduced run 20 only, and its
   saving was not measured. From `8e546df` an ordinary route stops at eight
   iterations too. On the L2 slice a fallback route takes 15 to 20 minutes
   and the first run spent 68 minutes in repair rounds.
7. The clearance from held wires counts a held M2 shape over any M1 pin of a
   placed cell, which is cautious: it moved 92 placed cells on the full
   core's commit 1 and 22 on the reduced core's.
8. Area recovery reads a slack table of every combinational cell, which took
   over 20 minutes a pass on the full core, so the full core's
   configuration leaves it out (`recover_limit = 0`).
9. The reduced configuration maps to 4,331 cells (4,698 in synthesis by
   sign-off's count), over the 2,000 to 3,000 planned, because its five
   pipeline stages and 32-bit bus word are not parameters. Its utilization
   after the flow is 59%, under the 65% asked, because a 63% floorplan left
   the macro placer without a solution (MPL-0040). CI runs the CI block in
   its place, with 3,166 cells in synthesis by sign-off's count, just over
   the planned range. Two SRAMs are the fewest that the parameters give,
   because each cache has its own data RAM. The CI block has only the shift
   bench, since the smoke program needs more address space and registers
   than it keeps, so sign-off's power and drop are judged on a workload of
   shifts, loads and stores.
10. The full core has 38,880 cells in synthesis, against the requirements'
    estimate of about 45,000. No logic was added to reach it.
11. CI runs longer than its 20-minute aim. A trial of `.ci/run` in a clean
    clone of `fd51cab` with an empty HOME passed in 61.6 minutes, for its
    first half beside a tool run and replay of the core CI block in another
    checkout. No trial has run on a quiet machine. The core CI block's chain
    is its flow (33.7 minutes in this trial), the tool run, the replay and
    their sign-off. The IHP block's tool run, replay and reference took 11.5
    to 12.3 minutes each. Each end-to-end run makes one commit. On the core
    CI block at 650 ps the run leaves 7 hold misses per scene at the bus
    bridge's address, request and done registers (`no_candidate`), cuts
    slow-corner TNS by 18.1% in alt and 23.9% in func with worst slack
    better in both, and has 3,787 stock-rule markers against the
    reference's 3,780, so its judge prints JUDGE FAIL on bars 1, 2 and 4;
    bar 3 (at +3.00%) and the logic checks are met. On the IHP block the run
    cuts TNS by 2.2% and loses 6.0 ps of worst slack, so its judge prints
    JUDGE FAIL on bar 2; bars 1, 3 and 4 and the logic checks are met
    (`runs/core-ci-start`, `runs/l2-ci-start`). Before the mends the same
    runs cut TNS by 26% and 39% on the core CI block and by 9.1% on the IHP
    block. The three planted faults were caught.
12. The hold repair's last resorts are built, but on the reduced start the
    setup paths offered for a blocked hold miss gained moves (register Vt
    swaps) only on other paths, so a hold fix that the offer makes possible
    is shown by a unit test alone. A split can put both of its points on
    one net, whose second half then fails as stale (five in a probe of the
    reduced start). Neighbours slide only along their row, at most three
    cells. A moved neighbour whose clearance from held wires fails later is
    not put back.
13. Drift commits (every commit after the first) route with every other
    wire held. Their setup resizes (from `a1ecf49`) are checked for their
    place, for hold room on every pin of the nets they reroute and, from
    `4e7f6a3`, for spacing to the held wires near them, but not for a held
    M2 wire over an M1 pin, which 28 of 40 unchanged cells of the reduced
    core have. On the reduced core's run 19 the held route still kept 6
    markers against one held wire and fell back to the ordinary route,
    after 10.6 minutes that a cap of ten router iterations (`86beea3`) now
    cuts short. A drift commit turns `no_setup_room` into
    `no_candidate` before the setup paths can be offered, so its offer never
    runs (review table, drift-resort-offers-no-sizing). A drift commit of Vt
    swaps alone still routes, extracts and times every corner, and one whose
    repair round falls back to an ordinary route can move nets that its
    change list does not name, so a replay holds them (review table,
    held-commit-ordinary-round-unrecorded).
14. The wire scaling of edited nets has open review cases: a split net is
    scaled from the design's average RC instead of its origin's, a net split
    twice takes the session's median, one delay factor per net misplaces
    delay between near and far loads, the candidate estimator still uses
    the unscaled wire, and the medians of the timer processes differ
    (review table, Drift commits and wire scaling).
15. Joint sizing of a driver and its load is built and tested, but made two
    pairs on the full core and none on the reduced one: a pair carries area,
    so it ranks after the zero-area moves that take its nets first, and most
    pairs estimated fell short of their better single by the 1 ps margin.
    Its limits (200 arcs, two masters a cell, the margin) are constants.
16. L2 slice: bar 1 is missed on the start of `84227dc` (`runs/l2-reset-mend`)
    on seven fast hold misses at data SRAM inputs (three `A_ADDR` pins
    `no_candidate` after their shared delay cell was undone for its slew,
    four `A_DIN` pins of -0.5 to -15.2 ps from routing drift) and one slow
    capacitance pin (`A_DOUT[7]`, 2 fF over), where the drift commit that
    cleared them left a new fault and was not kept. On the first start it
    was missed in the release run (`02cb90b`, judged with its
    reference and replay, `runs/release-2`) on two fast hold misses at SRAM
    `A_ADDR[0]` pins (-28.9 and -18.8 ps) and two slow slew pins at SRAM
    inputs (`A_DIN[0]` 114.4 ps and `A_BM[8]` 42.9 ps over 0.595 ns), all
    `no_candidate`, the same pins as in the third run. A trace of the
    release result found four faults of the tool behind them. The Liberty
    reader gives the bit pins of a bus no `max_transition` or other limit
    where the bus sets it after their groups, as the IHP SRAM views do, so a
    hold buffer at the driver of the 640 um net on both `A_ADDR[0]` pins was
    estimated against the buffer's own slew limit and then undone by the
    timer. After an undo the hold search offers the same cell again and no
    other point or master, where a delay cell ahead of the driver's input
    clears both pins. The electrical search charges each fix's hold loss
    to the room ledger that the batch then charges again, so the upsize that
    clears `A_BM[8]` was refused for hold room in the batch (26 such
    refusals in the run). A batch refusal reaches no row's proof, and a row's
    verdict is kept from earlier passes, so `A_DIN[0]` prints commit 1's
    refusals where the result has room for its upsize. The trace also found
    that the reader ignores a library's `default_max_transition` (1 ns in
    the IHP SRAM views, whose `A_DOUT` pins set none), that those views give
    `A_DOUT` a `max_capacitance` of 6.4e-14 in pF units, which was not
    checked against the tool's reading, and that the hold search keeps its
    charge for a fix that the batch then drops. None of these is fixed in
    the released code. Bar 2 is met with little to spare: the release run
    cut TNS by 70.02%, 0.41 ns inside the bar, and routing takes back 530 to
    800 ns of the first commit's promise, differing by some 260 ns between
    two routes of nearly the same edits, because about 4,000 failing
    endpoints share one set-index cone, and the drift commit wins back 25 to
    380 ns. Of the first run's loss, 510 ns lay in the rerouted nets whose
    pins stayed and 211 ns in the coupling of untouched nets
    (`signoff/reroute_loss.py`). Bar 4 is met in the release run and was
    missed in the third run on the short of known issue 29 and on four
    antenna nets against its reference's three. The runs took 87 to 129
    minutes against the one-hour aim (108 in the release run), mostly in
    routing and in repair rounds whose fallback is a whole-block route of 15
    to 20 minutes here. The start's period was chosen on the flow's own
    figures, whose last slack after global route was -0.034 ns against
    sign-off's -0.878 ns, so only luck put the one judged period inside the
    window. The flow's synthesis gives 32,800 logic cells, over the 25,000
    estimated, with no logic added or cut. Power and IR drop are judged on
    a bench run with both clocks fixed at the period, since the default run
    lets them drift. The protocol models leave out resets together with
    collisions, more than one set and byte masks, and were written after
    the RTL's first draft (`doc/l2.rst`, Model checking). The RTL keeps two
    `$error` checks under `ifndef SYNTHESIS`, and the data SRAMs' two-cycle
    read assumes the macro's output holds while it is disabled, which only
    the testbench's model shows. Of sign-off's function checks only the
    bench was run (passed).
17. The netlist drop's start is 35.7 ps better than the core's at the same
    period although it adds logic, which was not traced; func's worst slack
    is 4.2% of the period, under the 5% that alt meets. Its margins are the
    core's and its drift is not measured.
18. CI plants three live faults (in the tool's area ledger, in the hold
    planner and in the func mode's SDC). Of the other two rows of
    `tests/faults/table.csv`, one is shown equivalent and one was retired when
    the hold planner's line was rewritten.
19. The tests of the input checks pick their objects by pattern (the first
    AND2 instance, the first leaf clock net), and test `replay` only with
    `--reroute-only`. A full replay is shown by `make eco-replay` instead.
20. A child timer that starts again after a commit writes over the log of
    the one before it.
21. A replay that fails midway, or places a cell away from the list, has no
    test that its report keeps the figures of the sessions it had.
22. The judge checks the proof of every excused bar-1 row, but no judged
    run has yet excused one (the release run excused none), so its rules are
    shown by its own tests alone. It takes a `protected` hold row's pins from
    the proof without tracing the early path, and a slew or capacitance
    row's `constraint` on its words. The tool's own status still excuses a
    row on its reason and any proof, so `report` can say `clean` where the
    judge counts a row open.
23. The setup breakdown (`make eco-breakdown`) times one scene with the
    slow Liberty only, and its single-change trials keep the extracted wires
    and old pin positions.
24. The promise record reads only the worst path of each endpoint before
    routing, so where routing makes another path the worst, as for every
    failing alt endpoint of the full core's commit 1, the loss is booked
    whole to `path_changed` and not split into cells and wires. Edits undone
    for want of a legal site after the paths were read stay in them.
25. The reduced L2 configuration (`config_small.mk`) does not complete its
    flow: its pin script gives an empty pin range where an SRAM is taller
    than half the core (ODB-0261), and with that worked around it overflows
    Metal5 in global routing. The L2 slice's flow files are frozen with its
    start, so the script was not changed.
26. Liberty that gives a bus as a whole reads any bit of its name as the
    bus, so `A_DOUT[16]` of a 16-bit bus would read as a pin (expected
    failure in `test_liberty_bus.py`). A buffer offered at an input port's
    net is not checked against the limits of what stays on the port's side.
27. The second release's changes have run on the reduced core (run 21,
    judged), the drop (`2c14779`, judged) and the full core (ninth and tenth
    runs, judged): bar 2 in alt is still missed on the full core, by 27 ps
    of TNS (67.8%). The release runs of `02cb90b` judge all three blocks at
    one commit (`runs/release-2`).
28. The tool's edits leave drivers over Liberty's fanout limit of 8 on the
    IHP blocks, 22 in the L2 slice's first written result by sign-off's
    count against none at the start, and one on the IHP CI block that its
    reference does not have, all `no_candidate` in the tool's report. The
    tool also counts antenna diodes, its own among them, as loads, where
    sign-off does not (9 drivers over at the L2 start by the tool's count),
    and its electrical search has no move for a driver over by one diode.
    Sign-off's electrical check counts fanout, so bar 4 fails on it there.
    The ones traced were clones of a load cell, each adding a load to the
    net that drives it (`place16808/X`, 8 loads at the start and 10 after
    two clones). From `5f68cde` a clone is refused where its input nets'
    drivers would pass Liberty's fanout limit. The L2 slice's second and
    third runs made 45 and 47 clones under it, and the tool then counts 4
    drivers over in both, all of them with an antenna diode among their
    loads; sign-off finds none in the third run's result (`runs/eco-l2`).
29. The first three L2 runs wrote one short at 568.8, 712.5 um on Metal2,
    between `net21132` and the leaf clock wire `clknet_leaf_144_clk_core_regs`
    or the net `net16686` beside it. The leaf wire covers the pin `A1` of
    `_71017_`, which `net21132` loads. A commit reroutes `net21132` because
    another of its cells was edited, and with the clock wire held the router
    finds no legal way onto the pin. The repair rounds move the short
    between the two nets and do not clear it. The check that keeps placed
    cells off held wires does not look at the unmoved pins of rerouted nets.
    The fourth run's routing did not make it. Both release runs' commit 1
    made it and cleared it in a second repair round that rerouted
    `net21132` alone (`runs/release-2`), so the judged release result has
    no short, but the cause is not fixed.
30. The antenna diode repair (`ca9d02a`) has open review cases (review
    table, Antenna diodes): a replay makes only the listed diodes and leaves
    the antenna faults of its own routing, a diode round checks no slew,
    capacitance or hold limit of the net it loads, a gate more than 10 um
    from any free site (every SRAM input pin, and cells in full rows) gets
    no diode because no neighbour is moved for one, sites are checked for
    spacing to nearby signal wires but not for a wire over the diode's pin,
    and new faults are counted against the input's by number, not by net.
    Each round is a held route of the whole block with two checks, about 4
    to 6 minutes on the L2 slice. The repair has run on a planted copy of
    the IHP CI block (four diodes on three nets, all cleared, the replay the
    same) and on the L2 slice's fourth run only.
31. The replay of the drop's release run misses bar 1 on one alt hold miss at
    the slow corner (`u_bridge.bus_addr_o[11]`, -1.1 ps, `reroute_drift`)
    that the run's own result does not have. The replay routes the list's
    commits afresh, and that routing took the endpoint below zero, which
    was not traced. The drop runs on the core's margins, and its own drift
    is not measured (known issue 17).
32. The reduced L2 bench fails on `+seed=10` with "no miss in flight to
    reset into": with one MSHR and a slow memory a miss is seldom owed at
    the moments when the bench looks for one (review table,
    reduced-bench-search-limit). The design is not at fault. CI runs seeds
    1 to 4, which pass.
33. The tests of the two RTL mends have known limits. The L2 reset landings
    blend each differing bit at random, on four seeds, and compare the two
    copies at the ports only; they skip `+fixed_clocks` and the port-only
    bench, present no read in the first cycle after the release, and their
    memory-reset cases pass on the RTL before the mend as well, since the
    mend left the memory reset as it was. The check of their state list
    reads Verilator 5.046's JSON, misses state declared in an `always` block
    or written from a task, and takes an indexed entry for the whole array.
    The CI block's shift bench runs in mode func with both caches on and
    amounts up to 48, and at 12 and 16 bits `lui` always writes zero, so the
    small configurations never exercise it. The core bench's `fail()` does
    not stop its caller, so a failed pass can still print its pass line;
    `run_smoke.sh` fails the run on the `BENCH FAIL` line all the same.
34. The judge compares bar 4's items one by one and takes an item that the
    result's report lacks as worse than the reference's failing one. On the
    L2 slice's new start the reference has one Metal2 spacing fault, which
    sign-off lists as the items `drc:rule/M2.b` and
    `routing:rules/Metal_Spacing/Metal2`, and the result, which passes both
    checks with no such item, is printed as failing bar 4
    (`runs/l2-reset-mend`). The judge was not changed.
35. The L2 release command's three judgements at once, beside another L2
    clone's, ran out of memory (about 4 GB a sign-off process), and the
    result's and replay's judgements were rerun alone by hand. No limit on
    concurrent judgements is set.
36. The CI core's drift margins (setup 2.7 ps, hold 5.3 ps) were measured on
    its start at 610 ps, before the shift mend. `make drift` on the start at
    650 ps gives setup 2.0 ps and hold 3.1 ps, the largest losses among the
    endpoints near failing, but a replay of the CI run with those margins
    drifted 2.7 ps at one setup endpoint and failed (`runs/core-ci-start`,
    Drift at 650 ps). The earlier margins were kept, and the measurement's
    rule, which reads only the endpoints within 20 ps of failing, was not
    changed.
