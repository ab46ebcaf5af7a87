#!/bin/sh
# Builds the top-level testbench with Verilator and runs every run of it.
# Usage: tests/run_bench.sh [run ...]   (a run is its plusargs, for example "+test=power +seed=3")
set -u
cd "$(dirname "$0")/.."
out=build/tb/bench
mkdir -p "$out"

if [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl=$(ls rtl/*.v)
fi
models=$(ls rtl/models/*.v tests/models/*.v 2>/dev/null)
bench="tb/kvc_ref_pkg.sv tb/kvc_apb_master.sv tb/kvc_axi_slave.sv tb/kvc_ingress_driver.sv tb/calypso_kvc_tb.sv"

verilator --binary --timing --timescale 1ns/1ps -j 2 --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
  --top-module calypso_kvc_tb -o bench --Mdir "$out/obj" $models $rtl $bench > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$out/build.log"
  echo "the testbench does not build; see $out/build.log"
  exit 1
fi

if [ $# -eq 0 ]; then
  set -- "+test=workload +seed=1" "+test=decode +seed=2" "+test=wrap +seed=3" "+test=axi_random +seed=4" \
         "+test=power +seed=5" "+test=resets +seed=6" "+test=paging_errors +seed=7" "+test=numerics +seed=8" \
         "+test=decode +seed=9" "+test=axi_random +seed=10" "+test=power +seed=11" "+test=numerics +seed=12" \
         "+test=low_mark +seed=13" "+test=low_mark +seed=14"
fi

passed=0
failed=0
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" $run +period_ns=0.909 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$log" | grep -v '^FIGURE ' | grep -v '^$' | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-28s pass %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL %6.1f s  %s\n' "$run" "$seconds" "$(grep -m 1 'FAIL' "$log")"
  fi
  grep '^FIGURE ' "$log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
