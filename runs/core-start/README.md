# Core start

The start is the stock flow's routed result of the core block, judged by signoff in both modes at the slow, typical and fast corners. The ECO tool is measured against it, so it is made with every repair step of the flow switched on and is never weakened afterwards. The reduced configuration (`core_small`) goes through the same settings, and served CI until the smaller CI block (`runs/core-ci-start`) took its place there.

`make core-small-flow` and `make core-flow` run ORFS to `6_final` under `build/core_small/` and `build/core/`, one flow variant per period (`p650` for 650 ps), and keep every stage's database. A stamp beside each variant holds a hash of the RTL, the flow's SDC, hooks and configuration, and the period, and the flow reruns from synthesis when it changes. `make core-small-start` and `make core-start` judge the result with `signoff run ... --only timing,layout,logic,decks` and then time every scene again with `signoff/tns.tcl`, which prints worst and total negative slack and fails when its worst slack is more than 1 ps from signoff's. `PERIOD=ps` overrides the chosen period.

## Flow settings

The settings are in `tests/cases/core/flow/common.mk`, and the block sizes in `config.mk` and `config_small.mk`.

| Stage | Setting | Reason |
|---|---|---|
| synthesis | `CORNER = WC`, the mapper sees RVT only | the start is mostly RVT, and LVT and SLVT are left to repair |
| synthesis | `ADDER_MAP_FILE` empty, `SYNTH_ARGS = -noabc` | the platform's full adder map gave ripple chains (slack at a 1 ns clock before placement was -1291 ps with it and -980 ps without, for 4% more area) |
| libraries | `CORNERS = slow fast`, WC and BC Liberty of all three flavors, the fakeram views in both | repair sees both corners |
| floorplan | 63% of the core for cells and macros (55% on the reduced block), macro halo 2 um | see the shake-out below |
| placement | a partial blockage of 30% density, 4 um wide, on the pin edge of each fakeram, in global placement only | room for hold buffers at the macro pins, which need about 50 ps |
| clock tree | SRAM clock pins and the bus clock divider set aside before the tree and connected after it | see the shake-out below |
| clock tree | `SKIP_CTS_REPAIR_TIMING = 1`, repair in `post_cts.tcl` after the constraints are read again | the port budgets follow the built tree |
| clock tree | `set_wire_rc -clock -layer M5` | the platform's clock wire estimate is 51 ohm/um |
| repair | `HOLD_SLACK_MARGIN = 15` ps | hold moves by a few ps between global and detailed route |
| reports | `SKIP_REPORT_METRICS = 1` | `clk_sel` is free in the flow's constraints and selects the clock ahead of the reference pins, where `report_checks -from` never ends |
| final | `set_layer_rc` on M8 and M9 | the platform gives them no resistance |

## Constraints

The flow reads `flow.sdc`, which holds both modes at once (clocks on both mux inputs, physically exclusive), so that its repair sees both. Signoff and the ECO tool read `func.sdc` and `alt.sdc`, one session per mode and corner. Every mode carries the 5% early and late derate on cells and nets and 10% on the fakeram macros, which have a typical view only.

| Figure | func | alt |
|---|---|---|
| core clock | `clk_main`, `PERIOD` | `clk_alt`, `PERIOD` |
| uncertainty, setup and hold | 20 ps, 10 ps | 35 ps, 20 ps |
| `rst_core_n` arrival | 55% of the period | 30% of the period |
| bus reply hold (input `-min`) | 0 | 5% of the bus period |

The alternate source has more jitter, so `alt` misses setup and hold on paths that `func` meets. In `func` the core reset arrives late and the bus reply may change right at the bus clock edge, so `func` misses on the reset and bus input paths that `alt` meets. The bus ports are timed at the pins against the forwarded clock on `bus_clk_o`, and the core ports against the mean clock arrival at the registers.

## Shake-out

The flow was first run on a stub with the block's ports and clock structure, then on the RTL. Each failure below stopped a run, and each fix is in the committed flow.

- `set_clock_uncertainty` takes `-setup` or `-hold`, not both (STA-0567). The SDCs set them apart.
- The fakeram is 42 um tall, and the reduced block's square core was 45 um, too small for the macro and its halo (MPL-0006). The reduced core has an aspect ratio of 1.5.
- The partial blockages failed the detailed placer's row check (DPL-0033, 157 end caps). They are removed once global placement is done.
- Hold repair after the tree stopped at the buffer limit (RSZ-0060) with -378 ps on the paths from the core to the bus registers. Port buffering had put a buffer on `bus_clk_o`, so the tree builder skipped the bus clock net (CTS-0105) and 161 registers hung on `u_bus_clk_buf`. The buffer is removed before the tree, and the forwarded clock is created once the tree is built, since a second clock on that net stops the tree builder (CTS-0114).
- With both corners in one session, the divided clocks took the slow corner's latency up to `u_bus_clk_buf` at the fast corner too. One corner alone showed the bus registers 188 ps after the core registers, and the two-corner session 420 ps. The divider is now clocked from the root of the core tree, and the flow's constraints keep no hold check between the core, bus and forwarded clocks. Signoff times those crossings one corner at a time, and what they miss is left to the ECO tool.
- The first full runs mapped with RVT only and also built the synthesis database from RVT LEF only, so 808 LVT and SLVT cells had no master and repair could not swap them (ORD-2056). Only the mapper now sees RVT alone.
- The runs from a 55% floorplan ended at 56.7% (reduced block at 900 ps), short of the 65% that the requirements ask, so the full block now starts from 63%. On the reduced block, 63% left the macro placer without a solution for its two tall macros in a 37 um wide core (MPL-0040), so it keeps 55%.

## Period

The period is chosen so that the stock result's derated slow-corner worst slack lies between 5% and 10% of the period. The flow's repair swaps to LVT and SLVT until setup closes, so the start needs a period below what the flow can close. Runs of the full block took about an hour to global route on 3 cores of a shared machine, so several were stopped once their outcome was clear. Slack below is the flow's own figure at each stage (both modes in one session), and judged slack is signoff's worst over both modes at the slow corner.

| Block | Floorplan | Period | Floorplan repair | After tree | After global route | Judged | Outcome |
|---|---|---|---|---|---|---|---|
| core | 55% | 1700 ps | +2.3 ps | | | | stopped, too slow |
| core | 55% | 1500 ps | +0.6 ps | +1.6 ps | +1.9 ps | | stopped in detailed route, nothing left to miss |
| core | 55% | 1300 ps | +2.0 ps | +0.7 ps | +0.02 ps | | stopped in detailed route, nothing left to miss |
| core | 55% | 1100 ps | -67.5 ps | -95.3 ps after 830 repair passes, 496 endpoints | | | stopped for the 63% floorplan |
| core | 63% | 1100 ps | -67.5 ps | -79.0 ps, 62 endpoints | -109.6 ps, 36 endpoints | -96.9 ps | chosen, 8.8% of the period |
| core_small | 55% | 1200 ps | met | | | | stopped |
| core_small | 55% | 1000 ps | | met | | | stopped in detailed route |
| core_small | 55% | 900 ps | met | +0.07 ps | +4.7 ps | +18.1 ps | judged |
| core_small | 55% | 750 ps | -8.8 ps | +0.02 ps | -12.7 ps | +0.7 ps | judged |
| core_small | 55% | 680 ps | | -47.3 ps after 830 passes | | | stopped for the 63% floorplan |
| core_small | 55% | 600 ps | | -131.9 ps after 626 passes | | | stopped, too tight |
| core_small | 63% | 690 ps, 640 ps | | | | | macro placement failed (MPL-0040) |
| core_small | 55% | 670 ps | | -54.7 ps | -66.6 ps | -56.3 ps | chosen, 8.4% of the period |
| core_small | 55% | 650 ps | | -75.4 ps | -88.1 ps | -75.4 ps | 11.6% of the period, too tight |

Detailed routing and extraction gained 10 to 13 ps on the reduced block (750 ps: -12.7 ps at global route and +0.7 ps judged, 670 ps: -66.6 ps and -56.3 ps). The first 670 ps result was lost when a file that another task added to `tests/cases/core/flow/` changed the stamp and the next `make` rebuilt the variant. The stamp now lists the flow's own files by name, and the run was repeated with the same result to the picosecond. Stage times of the full block at 1500 ps on 3 cores: synthesis 4 min, floorplan 10 min, placement 8 min, tree and repair 10 min, global route and repair 17 min. The reduced block took 37 min in all at 750 ps on 3 cores, 17 of them in detailed route.

## Reduced start

The reduced start is `core_small` at 670 ps (`make core-small-start`, signoff output in `build/signoff-core-small-start-p670`). Signoff gives SIGNOFF PARTIAL with `slack` and `size` open, as listed in `signoff/pending`. Every other check of the run passed: sdc, constrained, exceptions, clocks, electrical, corners, parasitics, placement, macros, grid, routing, power, ir, structure, crossings, equiv, rtl, drc and lvs. `signoff/tns.tcl` agrees with signoff's worst slack in all 12 scenes.

| Scene | Setup WNS | Setup TNS | Setup misses | Hold WNS | Hold TNS | Hold misses |
|---|---|---|---|---|---|---|
| func SS | -41.3 ps | -537.7 ps | 26 | -44.5 ps | -1875.3 ps | 52 |
| func TT | +86.2 ps | 0 | 0 | -35.1 ps | -1389.7 ps | 52 |
| func FF | +141.6 ps | 0 | 0 | -30.4 ps | -1152.9 ps | 52 |
| alt SS | -56.3 ps | -898.3 ps | 30 | -48.9 ps | -842.2 ps | 20 |
| alt TT | +120.9 ps | 0 | 0 | -34.8 ps | -580.5 ps | 20 |
| alt FF | +214.7 ps | 0 | 0 | -27.8 ps | -456.3 ps | 21 |

The slow-corner worst slack is 8.4% of the period in `alt` and 6.2% in `func`. `func` has 37 failing endpoints that `alt` lacks (the bus reply inputs for hold), and `alt` has 11 that `func` lacks (setup on the cache address paths and hold on crossings into the bus registers). Slew, capacitance and fanout have no violation in any scene, and the worst slew is 204 ps against a limit of 320 ps.

| Figure | Value |
|---|---|
| cells, buffers and ties aside | 4,331 (4,698 in synthesis) |
| placed cells, with taps and fill aside | 5,280 |
| Vt mix of logic cells | 3,484 RVT, 420 LVT, 1,376 SLVT |
| cell area, macros excluded | 688.1 um2 |
| macro area | 702.2 um2 |
| utilization, cells, taps and macros over the core | 59.0% |
| core area | 2,378 um2 |
| router markers, DRC rules broken | 0, 0 (5,232 markers of rules that stock blocks break are not judged) |
| clock latency, skew, slew at typical | 315 ps, 151 ps, 34.7 ps |
| power at the workload | 10.4 mW |

The kit has no antenna rules, so antenna was not judged. Signoff's `cell_area_um2` leaves the macros out, which `macro_area_um2` gives apart.

The worst setup path in `alt` at the slow corner runs from the write-back register through forwarding into the instruction cache's address:

```
Startpoint: u_core.u_pipe.wb_rd_q[2]$_DFF_P_
Endpoint: u_core.u_icache.g_way[0].g_slice[0].u_data
                                        0.8428   data arrival time
                             -0.0350    0.8203   clock uncertainty
                             -0.0500    0.7865   library setup time
                                       -0.0563   slack (VIOLATED)
```

The worst hold path in `func` at the fast corner is a bus reply bit:

```
Startpoint: bus_rdata_i[18] (input port clocked by bus_clk_fwd)
                                       -0.0304   slack (VIOLATED)
```

| Stage | Time on 5 cores |
|---|---|
| synthesis | 0.8 min |
| floorplan and macros | 3.3 min |
| placement | 2.6 min |
| tree and repair | 8.6 min |
| global route and repair | 7.1 min |
| detailed route | 10.6 min |
| fill and final report | 1.8 min |
| signoff, `--only timing,layout,logic,decks` | 4 min |
| `signoff/tns.tcl`, 12 scenes | 2 min |

![placement of the reduced start](core_small_placement.png)

The image is the flow's final placement view, reduced with `convert -resize 60% -colors 32`.

## Full start

The full start is `core` at 1100 ps from a 63% floorplan (`make core-flow`, then `make core-start`, whose sign-off output is `build/signoff-core-start-p1100`). The flow was run again from committed files on a new machine with 10 cores, and its stamp `f8318cda...` is the one the first attempt used. Signoff gives SIGNOFF FAIL, with `slack` open as `signoff/pending` lists and `clocks` failed: the flow's tree leaves a clock slew of 92.6 ps at 29 of the 3,488 register clock pins at the typical corner, where sign-off allows 60 ps. The tool never edits the clock network, so this failure stays in the reference and the result alike. Every other check passed: placement, grid, size, structure, macros, crossings, equiv, electrical, parasitics, corners, lvs, constrained, exceptions, sdc, routing, power, drc, rtl and ir. `signoff/tns.tcl` agrees with signoff's worst slack in all 12 scenes (`TNS PASS`).

| Scene | Setup WNS | Setup TNS | Setup misses | Hold WNS | Hold TNS | Hold misses |
|---|---|---|---|---|---|---|
| func SS | -81.9 ps | -916.7 ps | 38 | -110.6 ps | -11,787.9 ps | 139 |
| func TT | +105.0 ps | 0 | 0 | -87.2 ps | -8,125.0 ps | 137 |
| func FF | +152.8 ps | 0 | 0 | -71.1 ps | -5,964.3 ps | 139 |
| alt SS | -96.9 ps | -1,251.9 ps | 34 | -112.8 ps | -6,782.7 ps | 91 |
| alt TT | +161.4 ps | 0 | 0 | -74.8 ps | -4,339.2 ps | 77 |
| alt FF | +291.1 ps | 0 | 0 | -53.1 ps | -3,176.7 ps | 106 |

The slow-corner worst slack is 8.8% of the period in `alt` and 7.4% in `func`, inside the 5 to 10% window. `alt` has 40 failing endpoints that `func` lacks (hold on the bus address registers and the RAM write data) and `func` has 64 that `alt` lacks (hold on the bus read data). The worst setup path in both modes runs from `u_pipe.ex_rs1_q[3]` to `u_pipe.pc_q[63]`, and the worst hold path in `func` from `bus_rdata_i[56]` to `u_bridge.rdata[56]`. No slew, capacitance or fanout limit is broken in any scene.

| Figure | Value |
|---|---|
| cells in synthesis | 38,880 (35,267 logic cells and 3,488 registers) |
| placed cells | 39,069 |
| cell instances by flavour, taps and fill aside | 34,010 RVT, 2,670 LVT, 2,389 SLVT |
| cell area, macros excluded | 4,952.4 um2 |
| macro area (12 fakerams) | 3,055.8 um2 |
| utilization | 64.9% |
| core area | 12,404 um2 |
| router markers, DRC rules broken | 0, 0 (11,286 markers of rules that stock blocks break are not judged) |
| clock latency, skew, slew | 452 ps, 228 ps, 92.6 ps |
| IR drop | 1.26% |
| power at the workload | 39.1 mW |

| Stage | Time on 10 cores |
|---|---|
| synthesis | 2.1 min |
| floorplan and macros | 6.7 min |
| placement | 3.8 min |
| tree and repair | 22.1 min |
| global route and repair | 30.5 min |
| detailed route | 21.3 min |
| fill and final report | 2.7 min |
| total | 89 min |
| signoff, `--only timing,layout,logic,decks` | 6 min |
| `signoff/tns.tcl`, 12 scenes | about 4 min |

![placement of the full start](core_placement.png)

The image is the flow's final placement view, reduced with `convert -resize 540x540 -colors 64`.

## Frozen files

| File | sha256 |
|---|---|
| `tests/cases/core/rtl/core.sv` | `460dadf088079ac67cd5db98458c24c207d49dae5d2859d8f0d061cbde33dc69` |
| `tests/cases/core/rtl/core_bridge.sv` | `ea7445e34d878d163e9320f055f02437b852b52583faf042ed7824ea9cbc114c` |
| `tests/cases/core/rtl/core_cache.sv` | `16b333e1b387f087e08ad9becc5d706fa5d9608716dd5478683523f5a25d9304` |
| `tests/cases/core/rtl/core_mul.sv` | `a5919dd383b55af31bb2b010692bbf28f7770ed3834dd8878ae35ec0f657a79e` |
| `tests/cases/core/rtl/core_pipe.sv` | `f722832359cfa6959a6e319162d81a6a39798c2935b91eadc0a07b9a22e32a1d` |
| `tests/cases/core/rtl/core_small.sv` | `a4c97820e9775ea7292c0152645fc07381a0789079815be783981c1d2ff03b87` |
| `tests/cases/core/flow/func.sdc` | `f23900f576ba7fb81475ffb63301af587fd6b0a9df93ff70ffe87fccdd3e803d` |
| `tests/cases/core/flow/alt.sdc` | `f3a0b849413a1bd8c42872ccd56db1e760d3882a62762e14d24cbcba8afc3b38` |
| `tests/cases/core/flow/flow.sdc` | `ef0b6d039d82b61b85cf0355a7c2196974c7ab50381b541fdf822fc2a411cc12` |
| `tests/cases/core/flow/common.mk` | `c193092c70beea094aed856e93f59fee96d5264b5fd12dd3f218ba00f683b205` |
| `tests/cases/core/flow/config.mk` | `e0c32a01290b7119fa11d8ea0f1884f82ec5260bc72c52605a5ee3623055548b` |
| `tests/cases/core/flow/config_small.mk` | `479b3deb98b9be55dcaf74c3dda61dd0b182c67d5c2a38b77f2fe97b2a993b78` |
| `tests/cases/core/flow/rc.tcl` | `d712496408f5527630d539fbae22b2eb0e2ccd46d48b60bba1f038ddbd964739` |
| `tests/cases/core/flow/macro_room.tcl` | `94a320a3aa84d23946bf81ea53e76c0c5edc51233b4c3fcefc01afc0f395ce9e` |
| `tests/cases/core/flow/macro_room_end.tcl` | `c6145e955dfe5b9b26de42a51036ff225805f1a0fe198de2e18344cad9decd08` |
| `tests/cases/core/flow/pre_cts.tcl` | `a3143dfa101fc3c07476f8902fab9c332a0407a9f0ee89f058bfb8dbac2e9155` |
| `tests/cases/core/flow/post_cts.tcl` | `8fb1df5482f59acc0ff1903e2d8cd1caf4afa5ef29bfb5cc566888f201515332` |
| `tests/cases/core/flow/pre_final_report.tcl` | `cf4ff81daabb027efc3debcce4f4593354e7908062e1411d2b62b04b077174db` |

The stamps hold `a9ea421d...` for `core_small` at 670 ps and `f8318cda...` for `core` at 1100 ps.

## Not done or not checked

- The full start fails sign-off's clock slew limit at the typical corner (92.6 ps against 60 ps at 29 register clock pins). The flow was not changed for it, since the start is frozen and the tool does not touch the clock network.
- The reduced block ends at 59% utilization against the 65% of the requirements, since its macros do not fit a denser core. The full block ends at 64.9%.
- The reduced block has 4,331 cells against the 2,000 to 3,000 planned, listed in `signoff/pending`.
- Hold on the crossings between the core, bus and forwarded clocks is not repaired by the flow, for the reason given under shake-out. Most of the start's hold misses are there (52 in `func`, 20 in `alt`).
- The modes' SDCs are checked by signoff alone. `flow.sdc` gives the bus reply the `alt` hold budget in both modes, which the flow never uses, since it keeps no hold check on the bus ports.

## Shift amount mend

At `c9eea1a` the shifts of `core_pipe.sv` take b mod `XLEN` by a remainder
where `XLEN` is not a power of two, which only the CI block's 12 bits need.
The file's sha256 is now
`96838221f2a4f6a3f3f249197ac28a6e91a35e08c37e991a15b91b59ad8fccb9`, so the
stamps of both starts change and `make core-flow` and `make
core-small-flow` rebuild them. The flow's synthesis (`1_2_yosys.v`, with
`ASAP7_USE_VT=RVT` as the stamps' rule runs it) was run on the files of
`2e12c70` and of `c9eea1a` for `core`, `core_small` and the netlist drop.
With the source-location attributes taken out, each pair of netlists is the
same byte for byte:

| Netlist | md5 without `src` attributes | Cells |
|---|---|---|
| `core`, 1100 ps | `f2a3c6a989e15134cb70c86a87102eb1` | 35,396 |
| `core_small`, 670 ps | `4cae78145c4cf5485851a6bee5179c66` | 4,137 |
| netlist drop, 1100 ps | `329f31eabffebe44783037ff70ce37c2` | 35,823 |

The attributes name each cell's source file and line, which moved by six
lines below the change. The frozen starts and every figure judged on them
stand. The starts were not rebuilt from the new files, so that the placement
and routing of the same netlist repeat is shown only by release 2's runs,
whose clones lay at other paths and gave the same change lists as earlier
runs (`runs/release-2`).
