#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench
tests=(workload line_rate parser flood banks backpressure config aging reset_core reset_table reset_maint reset_all)
if [ $# -gt 0 ]; then
  tests=("$@")
fi
period_ns=0.9412

# SOURCES
read -r -a design <<< "$(python3 -c 'import json; print(" ".join(json.load(open("designs/hpe_top.json"))["files"]))')"
models=(tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv)
bench=(model/hpe_model_pkg.sv tb/hpe_tb_pkg.sv tb/hpe_bench_pkg.sv tb/hpe_tb_if.sv tb/hpe_tb.sv)
includes=()
for folder in $(printf '%s\n' "${design[@]}" | xargs -n1 dirname | sort -u) .; do
  includes+=("-I$folder")
done

# BUILD
mkdir -p "$out"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --cc --main --exe --prefix Vbench --top-module hpe_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --Mdir "$out/obj" "${includes[@]}" "${design[@]}" "${models[@]}" "${bench[@]}" > "$out/build.log" 2>&1 \
  || { grep -m5 '%Error' "$out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j "${BENCH_JOBS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; exit 1; }

# RUNS
failed=0
total_start=$(date +%s.%N)
printf '%-17s %-6s %8s  %s\n' test result seconds figures
for test in "${tests[@]}"; do
  log="$out/$test.log"
  start=$(date +%s.%N)
  read -r -a run_args <<< "$(python3 -c 'import json, sys
runs = json.load(open("designs/hpe_top.json"))["bench"]["plusargs"]
print(next((r for r in runs if r.split()[0] == "+test=" + sys.argv[1]), "+test=" + sys.argv[1]))' "$test")"
  timeout 120 "$out/obj/bench" +verilator+seed+1 ${BENCH_PLUSARGS:-} "${run_args[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ' || true)
  printf '%-17s %-6s %8.2f  %s\n' "$test" "$result" "$seconds" "$figures"
done
printf 'all runs took %.1f seconds, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
