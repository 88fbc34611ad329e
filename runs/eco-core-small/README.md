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

Next: one timer session per corner, each with every mode, then the hold
repair on a true inventory.
