#!/usr/bin/env python3
"""Plants each fault below in a copy of the L2 RTL, or runs the bench with
the plusarg given instead, and requires the full bench to fail on it.
usage: plant_faults.py BUILD_DIR [FAULT...]"""

import pathlib
import shutil
import subprocess
import sys

FAULTS = [
    ("refill_drops_write", "l2_ctrl.sv",
     "assign fill_word = own_word && m_write_q[head]",
     "assign fill_word = 1'b0 && m_write_q[head]"),
    ("no_wait_on_busy_line", "l2_ctrl.sv",
     "&& !ev_busy_q && !line_busy;",
     "&& !ev_busy_q;"),
    ("no_write_back", "l2_ctrl.sv",
     "assign victim_dirty = valid_q[victim][l_set_q] && dirty_q[victim][l_set_q];",
     "assign victim_dirty = 1'b0;"),
    ("decide_on_stale_tags", "l2_ctrl.sv",
     "l_fresh_q <= tag_read && !hit_go && !allocate;",
     "l_fresh_q <= (l_valid_q || accept) && !hit_go && !allocate;"),
    ("write_back_word_a_cycle_early", "l2_ctrl.sv",
     "ev_push_q   <= ev_wait_q;",
     "ev_push_q   <= ev_reading;"),
    ("refill_write_after_read", "l2_ctrl.sv",
     "assign rf_write       = rf_valid_q && !ev_reading && !read_q;",
     "assign rf_write       = rf_valid_q && !ev_reading;"),
    ("partial_write_back_started", "l2_mem.sv",
     "&& (!head_write || cmd_count >= PTR_W'(LINE_WORDS))",
     "&& 1'b1"),
    ("drain_leaves_beats_owed", "l2_mem.sv",
     "DRAIN: if (!mem_cmd_valid && !burst_q && owed_q == '0) begin",
     "DRAIN: if (!mem_cmd_valid && !burst_q) begin"),
    ("command_fifo_not_flushed", "l2_mem.sv",
     "assign cmd_flush  = state_q == IDLE;",
     "assign cmd_flush  = 1'b0;"),
    ("drain_abandons_write_back", "l2_mem.sv",
     "assign cmd_pop    = space && (burst_q || (state_q == RUN",
     "assign cmd_pop    = space && ((state_q == RUN"),
    ("command_replaced_before_accepted", "l2_mem.sv",
     "assign space      = !mem_cmd_valid || mem_cmd_ready;",
     "assign space      = 1'b1;"),
    ("write_back_last_beat_early", "l2_ctrl.sv",
     "ev_wait_last_q <= ev_reads_q == (BEAT_B+1)'(LINE_WORDS - 1);",
     "ev_wait_last_q <= ev_reads_q == (BEAT_B+1)'(LINE_WORDS - 2);"),
    ("default_differs_from_bench", "l2.sv",
     "parameter int  MSHRS           = 8,",
     "parameter int  MSHRS           = 4,"),
    ("core_up_sync_kept_through_core_reset", "l2_mem.sv",
     "assign core_up_rst_n = rst_n && rst_core_n;",
     "assign core_up_rst_n = rst_n;"),
    ("command_fifo_writer_reset_by_core_reset", "l2.sv",
     ".wr_rst_n (core_mem_rst_n)",
     ".wr_rst_n (link_rst_n)"),
    # no fault of the rtl reorders one line's responses before a data check
    # fails, so the bench forces one response's id instead
    ("response_overtakes_same_line", None, "+overtake_selftest", None),
]

SEEDS = (1, 2)


def caught(log):
    text = log.read_text(errors="replace")
    lines = [l for l in text.splitlines() if not l.startswith(("- ", "FIGURE "))]
    return "BENCH FAIL" in text or "%Error" in text or not lines or lines[-1] != "BENCH PASS"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    chosen = sys.argv[2:]
    unknown = set(chosen) - {fault[0] for fault in FAULTS}
    if unknown:
        sys.exit(f"unknown fault: {', '.join(sorted(unknown))}")
    faults = [fault for fault in FAULTS if not chosen or fault[0] in chosen]
    tb = pathlib.Path(__file__).resolve().parent
    case = tb.parent
    build = pathlib.Path(sys.argv[1]).resolve()
    build.mkdir(parents=True, exist_ok=True)
    missed = []

    for name, file, old, new in faults:
        work = build / name
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(case / "rtl", work / "rtl")
        plusargs = []
        if file is None:
            plusargs.append(old)
        else:
            target = work / "rtl" / file
            text = target.read_text()
            if text.count(old) != 1:
                print(f"{name}: the line to change is gone from {file}")
                missed.append(name)
                continue
            target.write_text(text.replace(old, new))

        sources = sorted(str(p) for p in (work / "rtl").glob("*.sv"))
        models = [str(tb / "l2_sram_model.sv")] + sorted(str(p) for p in tb.glob("RM_IHPSG13_1P_*.sv"))
        build_log = work / "build.log"
        with build_log.open("w") as out:
            built = subprocess.run(
                ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "+define+L2_WHITEBOX",
                 "-j", "2", "--top-module", "l2_tb", "-Mdir", str(work / "obj"), f"-I{tb}",
                 *sources, *models, str(tb / "l2_tb.sv")],
                stdout=out, stderr=subprocess.STDOUT).returncode == 0
        if not built:
            print(f"{name}: build failed, see {build_log}")
            missed.append(name)
            continue

        results = []
        for seed in SEEDS:
            log = work / f"run_{seed}.log"
            with log.open("w") as out:
                try:
                    subprocess.run([str(work / "obj" / "Vl2_tb"), f"+verilator+seed+{seed}", *plusargs],
                                   stdout=out, stderr=subprocess.STDOUT, timeout=120)
                except subprocess.TimeoutExpired:
                    out.write("BENCH FAIL time-out\n")
            results.append(caught(log))
        if all(results):
            first = next((l for l in (work / f"run_{SEEDS[0]}.log").read_text(errors="replace").splitlines()
                          if "BENCH FAIL" in l or "%Error" in l), "no BENCH PASS")
            print(f"{name}: caught, {first.strip()}")
        else:
            print(f"{name}: MISSED on seed {SEEDS[results.index(False)]}")
            missed.append(name)

    if missed:
        print(f"{len(missed)} of {len(faults)} faults missed: {', '.join(missed)}")
        sys.exit(1)
    print(f"all {len(faults)} faults caught")


if __name__ == "__main__":
    main()
