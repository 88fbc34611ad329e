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

status=0
for bench in l2_tb l2_small_tb; do
  out=$build/$bench
  rm -rf "$out"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    -j "$jobs" --top-module "$bench" -Mdir "$out" -I"$here" \
    "$case_dir"/rtl/*.sv "${models[@]}" "$here/$bench.sv" > "$out.build.log" 2>&1 \
    || { echo "$bench: build failed, see $out.build.log" >&2; status=1; continue; }

  for seed in ${SEEDS:-1 2}; do
    log=$out/run_$seed.log
    # verilator prints its own report after \$finish, so skip lines starting with "- "
    if timeout 120 "$out/V$bench" +verilator+seed+"$seed" > "$log" 2>&1 \
        && [ "$(grep -v '^- \|^FIGURE ' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q "BENCH FAIL\|%Error\|%Warning" "$log"; then
      echo "$bench seed $seed: BENCH PASS"
    else
      echo "$bench seed $seed: failed, last lines of $log:" >&2
      tail -n 5 "$log" >&2
      status=1
    fi
  done
done
exit $status
