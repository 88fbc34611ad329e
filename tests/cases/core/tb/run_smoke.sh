#!/usr/bin/env bash
# usage: run_smoke.sh [--drop] BUILD_DIR
set -euo pipefail

drop=0
if [ "${1:-}" = "--drop" ]; then
  drop=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: $0 [--drop] BUILD_DIR" >&2
  exit 2
fi
: "${FLOW_HOME:?FLOW_HOME is not set}"

here=$(cd "$(dirname "$0")" && pwd)
case_dir=$(dirname "$here")
build=$(mkdir -p "$1" && cd "$1" && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# kit cells instantiated in the rtl, referenced in place
kit_models=(
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/dff.v"
)
for model in "${kit_models[@]}"; do
  [ -f "$model" ] || { echo "missing kit model $model" >&2; exit 1; }
done

# the netlist drop takes its cache module in place of the core's own
rtl=()
for file in "$case_dir"/rtl/*.sv; do
  if [ $drop -eq 1 ] && [ "$(basename "$file")" = core_cache.sv ]; then
    file=$case_dir/drop/core_cache.sv
    [ -f "$file" ] || { echo "missing $file" >&2; exit 1; }
  fi
  rtl+=("$file")
done

# the CI block's top lies outside rtl/
for top in core core_small core_ci; do
  verilator --lint-only -Wall --top-module "$top" "$case_dir/rtl/lint.vlt" "${rtl[@]}" "$case_dir/ci/core_ci.sv" \
    "$here/fakeram7_256x32.sv" "$here/fakeram7_64x21.sv" "${kit_models[@]}" \
    > "$build/lint_$top.log" 2>&1 || { echo "$top: lint failed, see $build/lint_$top.log" >&2; exit 1; }
  echo "$top: lint clean"
done

python3 "$here/core_asm.py" "$build/core_prog.svh"
python3 "$here/core_asm.py" --program shift "$build/core_shift_prog.svh"
for program in core_prog core_shift_prog; do
  if ! cmp -s "$build/$program.svh" "$here/$program.svh"; then
    echo "$program.svh is out of date with core_asm.py" >&2
    exit 1
  fi
done

status=0
for bench in core_tb core_small_tb core_ci_shift_tb; do
  out=$build/$bench
  rm -rf "$out"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps -j "${SMOKE_JOBS:-4}" --top-module "$bench" -Mdir "$out" -I"$here" \
    "${rtl[@]}" "$case_dir/ci/core_ci.sv" "$here/fakeram7_256x32.sv" "$here/fakeram7_64x21.sv" \
    "${kit_models[@]}" "$here/$bench.sv" > "$out.build.log" 2>&1 \
    || { echo "$bench: build failed, see $out.build.log" >&2; status=1; continue; }

  # the shift bench runs in mode func only
  modes=("" "+mode=alt +period_alt_ns=1.25")
  [ "$bench" = core_ci_shift_tb ] && modes=("")
  for args in "${modes[@]}"; do
    name="$bench${args:+ $args}"
    log=$out/run${args:+_alt}.log
    # verilator prints its own report after \$finish, so skip lines starting with "- "
    # shellcheck disable=SC2086
    if timeout 60 "$out/V$bench" $args +period_ns=1.0 > "$log" 2>&1 \
        && [ "$(grep -v '^- \|^FIGURE ' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" "$log"; then
      echo "$name: BENCH PASS"
    else
      echo "$name: failed, last lines of $log:" >&2
      tail -n 5 "$log" >&2
      status=1
    fi
  done
done
exit $status
