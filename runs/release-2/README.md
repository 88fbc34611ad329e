# Release runs of the second release

The second release is the code of `02cb90b`. Its release runs are
`make release BLOCK=l2` and `make release BLOCK=core_drop`, each in a fresh
clone of `02cb90b` with an empty build folder, on a new machine whose
`/var/cache` held nothing from earlier runs, started side by side at
14:13 UTC. The full core's release run waits for one of them to finish, so
that no more than two blocks route at once. Every figure below comes from
these two clones. The commits after `02cb90b` change tests and documents
only.

Neither run has finished. Both were stopped with the machine's work during
the reference reroute and the replay, and the remaining steps are to be run by hand in the same
clones, in the target's own order, with no file of a clone changed.

## Starts

Both stock flows rebuilt their starts from the frozen files, and sign-off
judged them with the frozen figures:

| Block | Scene | WNS ns | TNS ns | Failing endpoints |
|---|---|---|---|---|
| core_drop | alt/SS setup | -0.0612 | -1.0154 | 39 |
| core_drop | func/SS setup | -0.0462 | -0.6278 | 38 |
| core_drop | alt/FF hold, func/FF hold | -0.0413, -0.0620 | -2.4904, -4.8328 | 116, 161 |
| l2 | slow setup | -0.8783 | -2,052.2004 | 4,238 |
| l2 | slow hold, fast hold | -0.1904, -0.0972 | -1.9386, -1.7928 | 25, 42 |

## Netlist drop

The tool run (`bin/delphinium-eco run tests/cases/core/eco_drop.toml`)
ended clean and wrote commit 2, with no violation open under bar 1. Its
change list has 1,467 lines (md5 `5626b509d77c9a31a4762c6606679e5b`).

| Slow corner, ns | Start | Commit 1 promised | routed | Commit 2 (drift, held route) |
|---|---|---|---|---|
| alt TNS | -1.0154 | -0.2087 | -0.2761 | -0.2588 |
| alt WNS | -0.0612 | -0.0355 | -0.0347 | -0.0334 |
| func TNS | -0.6278 | -0.0508 | -0.0945 | -0.0578 |
| func WNS | -0.0462 | -0.0205 | -0.0197 | -0.0184 |

By the tool's figures slow-corner TNS is cut by 74.5% in alt and 90.8% in
func, and cell area grows by 1.25% (4,986.03 to 5,048.54 um2). Commit 1
took 1,154 edits and rerouted 1,615 nets with no router marker, and undid
the edits of ten buffers that found no legal site within 5 um or none clear
of held wires. Commit 2 took 94 edits. Sign-off of the result, the
reference and the replay had not run when the run was stopped, so no bar is
judged yet.

## L2 slice

The tool run (`bin/delphinium-eco run tests/cases/l2/eco.toml`) ended with
status open and wrote commit 2. Its change list has 2,440 lines (md5
`219d22119cf4bfb7cdeb2fb35dcc2b73`).

| Slow corner, ns | Start | Commit 1 promised | routed | Commit 2 promised | routed (written) |
|---|---|---|---|---|---|
| TNS | -2,052.2004 | 0.0000 | -766.4877 | -638.7331 | -615.2458 |
| WNS | -0.8783 | +0.0139 | -0.5211 | -0.4834 | -0.4781 |

By the tool's figures TNS is cut by 70.02%, 0.41 ns inside bar 2, WNS is
better than the start's, and cell area grows by 1.41% (663,872.6 to
673,234.9 um2). Four rows stay open under bar 1, the same SRAM pins as in
the third and fourth runs: fast hold at `A_ADDR[0]` of `g_data[0]` and
`g_data[2]` (-28.9 and -18.8 ps) and slow slew at `A_DIN[0]` and `A_BM[8]`
of `g_data[3]` (114.4 and 42.9 ps over).

Commit 1 took 1,896 edits (1,056 resizes, 735 pin swaps, 54 buffers, 46
clones, 3 antenna diodes) and rerouted 3,635 nets. The short at
`_71017_/A1` between `clknet_leaf_144_clk_core_regs` and `net21132`
appeared again in its routing. The first repair round routed the marked
nets with every other wire held and kept the short; the second rerouted
`net21132` alone, was undone with every other wire held and kept with the
clocks alone held, and left no marker. Three antenna nets got one diode
each and passed. Commit 2, the drift commit, took 63 edits and rerouted 149
nets with no marker. Sign-off of the result, the reference and the replay
had not run when the run was stopped, so no bar is judged yet.

## Times

| Step | core_drop | l2 |
|---|---|---|
| stock flow | 73 min | 52 min |
| extraction of the start | 13 s | 19 s |
| tool run | 55.5 min (logical 4.8, physical 48.3) | 104.5 min (logical 10.1, commit 1 46.2, commit 2 43.6) |
| start judgement, beside the tool run | 12.5 min | 25 min |
| reference and replay, side by side | not finished | not finished |

## Not run or unchecked

The reference reroutes, the replays, the judgements of result, reference
and replay, the pictures of the edits and both tables of bars of both
blocks, and the full core's release run.
