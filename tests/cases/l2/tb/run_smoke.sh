#!/usr/bin/env bash
# usage: run_smoke.sh BUILD_DIR
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 BUILD_DIR" >&2
  exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
case_dir=$(dirname "$here")
build=$(mkdir -p "$1" && cd "$1" && pwd)
models=("$here/l2_sram_model.sv" "$here"/RM_IHPSG13_1P_*.sv)
jobs=${JOBS:-2}

for top in l2 l2_small; do
  verilator --lint-only -Wall --top-module "$top" "$case_dir/rtl/lint.vlt" "$case_dir"/rtl/*.sv "${models[@]}" \
    > "$build/lint_$top.log" 2>&1 || { echo "$top: lint failed, see $build/lint_$top.log" >&2; exit 1; }
  echo "$top: lint clean"
done

# the reset landings' state list against the flip-flops of both tops
"$here/check_state_list.py" > "$build/state_list.log" 2>&1 \
  || { cat "$build/state_list.log" >&2; echo "state list check failed" >&2; exit 1; }
tail -n 1 "$build/state_list.log"

status=0
# name, top, defines, then one run per plusargs entry; the white-box builds
# take four seeds, since each reset landing blends its state at random, and
# the port-only build runs as sign-off's bench does, with the period appended
runs=(
  "l2_tb|l2_tb|+define+L2_WHITEBOX|+verilator+seed+1;+verilator+seed+2;+verilator+seed+3;+verilator+seed+4"
  "l2_small_tb|l2_small_tb|+define+L2_WHITEBOX|+verilator+seed+1;+verilator+seed+2;+verilator+seed+3;+verilator+seed+4"
  "l2_tb_ports|l2_tb||+seed=1 +period_ns=11.6;+fixed_clocks +seed=2 +period_ns=11.6"
)
for entry in "${runs[@]}"; do
  IFS='|' read -r name bench defines plusargs <<< "$entry"
  out=$build/$name
  rm -rf "$out"
  # shellcheck disable=SC2086
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style $defines \
    -j "$jobs" --top-module "$bench" -Mdir "$out" -I"$here" \
    "$case_dir"/rtl/*.sv "${models[@]}" "$here/$bench.sv" > "$out.build.log" 2>&1 \
    || { echo "$name: build failed, see $out.build.log" >&2; status=1; continue; }

  IFS=';' read -r -a arg_sets <<< "$plusargs"
  for index in "${!arg_sets[@]}"; do
    args=${arg_sets[$index]}
    log=$out/run_$((index + 1)).log
    # verilator prints its own report after \$finish, so skip lines starting with "- "
    # shellcheck disable=SC2086
    if timeout 120 "$out/V$bench" $args > "$log" 2>&1 \
        && [ "$(grep -v '^- \|^FIGURE ' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q "BENCH FAIL\|%Error\|%Warning" "$log"; then
      echo "$name $args: BENCH PASS"
    else
      echo "$name $args: failed, last lines of $log:" >&2
      tail -n 5 "$log" >&2
      status=1
    fi
  done
done
exit $status
