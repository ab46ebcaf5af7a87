#!/bin/sh
# Four-state reset check of calypso_kvc, on the RTL and on each netlist pair given as NAME:TOP.v:KV_CORE.v.
# Seen to fail on a copy of the RTL whose paging leaves desc_valid_q out of its reset (runs/checks.rst).
# usage: xprop.sh OUT_DIR CELL_MODELS.v "RTL FILES" [NAME:TOP.v:KV_CORE.v ...]
# The simulator command comes from the environment (SIM, SIM_GATES, SIM_FILES, SIM_TOP), set in tools/tools.mk.
set -u
cd "$(dirname "$0")/../.."
out=$1
cells=$2
rtl=$3
shift 3
mkdir -p "$out"

memories=$(ls rtl/models/*.v)
bench="tb/kvc_apb_master.sv tests/xprop/xprop_tb.sv"
failed=0

run() {
    name=$1
    gates=$2
    files=$3
    printf '%s\n' $memories $files $bench $cells > "$out/$name.f"
    start=$(date +%s)
    # shellcheck disable=SC2086
    $SIM $gates $SIM_FILES "$out/$name.f" $SIM_TOP xprop_tb > "$out/$name.log" 2>&1
    seconds=$(( $(date +%s) - start ))
    verdict=$(grep -E '^XPROP (PASS|FAIL)' "$out/$name.log" | tail -n 1)
    if [ -z "$verdict" ]; then
        verdict="XPROP FAIL (no verdict; see $out/$name.log)"
        tail -n 5 "$out/$name.log"
    fi
    case $verdict in
        "XPROP PASS"*) ;;
        *) failed=1; grep -m 5 'unknown\|never' "$out/$name.log" ;;
    esac
    printf '%-8s %s, %s s\n' "$name" "$verdict" "$seconds"
}

run rtl "" "$rtl"
for netlist in "$@"; do
    name=${netlist%%:*}
    pair=${netlist#*:}
    top=${pair%%:*}
    core=${pair#*:}
    if [ ! -f "$top" ] || [ ! -f "$core" ]; then
        echo "$name    XPROP FAIL ($top or $core is missing)"
        failed=1
        continue
    fi
    run "$name" "$SIM_GATES" "$top $core"
done

if [ "$failed" -eq 0 ]; then
    echo "check-xprop: PASS"
else
    echo "check-xprop: FAIL"
fi
exit "$failed"
