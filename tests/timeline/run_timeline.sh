#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/timeline
runs=("alone 1 32" "deep 1 32" "line_rate 1 8000" "line_rate 2 8000" "line_rate 3 8000")
if [ $# -gt 0 ]; then
  runs=("$*")
fi

# SOURCES
read -r -a design <<< "$(python3 -c 'import json; print(" ".join(json.load(open("designs/hpe_top.json"))["files"]))')"
models=(tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv)
bench=(model/hpe_model_pkg.sv tb/hpe_tb_pkg.sv tests/timeline/hpe_timeline_pkg.sv
       tests/timeline/hpe_timeline_probe.sv tests/timeline/hpe_timeline_tb.sv)
includes=()
for folder in $(printf '%s\n' "${design[@]}" | xargs -n1 dirname | sort -u) .; do
  includes+=("-I$folder")
done

# BUILD
mkdir -p "$out"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --cc --main --exe --prefix Vtimeline --top-module hpe_timeline_tb -o timeline \
  --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
  --Mdir "$out/obj" "${includes[@]}" "${design[@]}" "${models[@]}" "${bench[@]}" > "$out/build.log" 2>&1 \
  || { grep -m5 '%Error' "$out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vtimeline.mk -j "${TIMELINE_JOBS:-2}" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 1; }

# RUNS
failed=0
for run in "${runs[@]}"; do
  read -r traffic seed windows <<< "$run"
  log="$out/${traffic}_$seed.log"
  echo "== $traffic, seed $seed, $windows windows per lane ($log)"
  if ! timeout 1200 "$out/obj/timeline" +verilator+seed+1 "+traffic=$traffic" "+seed=$seed" "+windows=$windows" \
       > "$log" 2>&1; then
    failed=$((failed + 1))
    grep -m1 -E 'TIMELINE FAIL|%Error|%Fatal' "$log" || tail -3 "$log"
  fi
  grep '^TIMELINE' "$log" | cut -c10- || true
done
[ "$failed" -eq 0 ]
