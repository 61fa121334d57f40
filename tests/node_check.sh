#!/usr/bin/env bash
# ==============================================================================
# node_check.sh : top bench with the shaper's node-state check
# ==============================================================================

# Usage: node_check.sh RTL_DIR OUT EXPECT
# Builds the top's bench on the RTL in RTL_DIR with rtl/checks bound in and
# runs every run of the top's design file. EXPECT is "pass" (every run ends
# in BENCH PASS with no error) or "trip" (some run stops on the node-state
# assertion).
set -eo pipefail
rtl_dir=$1
out=$2
expect=$3
period=1.1764

case $expect in
    pass|trip) ;;
    *) echo "FAIL: unknown expectation '$expect'"; exit 1 ;;
esac
for tool in verilator python3; do
    command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# Design and bench files in the order of the top's design file
mapfile -t lines < <(python3 - "$rtl_dir" <<'EOF'
import json, sys
rtl_dir = sys.argv[1]
design = json.load(open("designs/qm_top.json"))
names = ["tests/eco/icg_model.sv"]
for name in design["files"] + design["bench"]["files"]:
    names.append(rtl_dir + name[3:] if name.startswith("rtl/") else name)
names.append("rtl/checks/qm_shaper_node_check.sv")
runs = [arg.lstrip("+") for arg in design["bench"]["plusargs"]]
print(" ".join(names))
print(",".join(runs))
EOF
)
files=${lines[0]}
runs=${lines[1]}
[ -n "$runs" ] || { echo "FAIL: no runs in designs/qm_top.json"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
# The same start values and defines as sign-off's bench
verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style --top-module qm_tb \
    --timescale 1ns/1ps --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
    -Itb -I"$rtl_dir" --Mdir "$out/obj" -o qm_tb $files > "$out/build.log" 2>&1 \
    || { echo "FAIL: the bench did not build, see $out/build.log"; exit 1; }
grep -q "u_node_check" "$out"/obj/*.h \
    || { echo "FAIL: the node-state check is not in the build"; exit 1; }

passed=0
tripped=0
other=0
for run in ${runs//,/ }; do
    log=$out/${run//[=+]/_}.log
    timeout 300 "$out/obj/qm_tb" +verilator+seed+1 +$run +period_ns=$period > "$log" 2>&1 || true
    if grep -q "qm_shaper_node_check.*Assertion failed\|Assertion failed in .*u_node_check" "$log"; then
        tripped=$((tripped + 1))
        echo "$run: node-state assertion: $(grep -m1 "Assertion failed" "$log")"
    elif grep -q "^BENCH PASS" "$log" && ! grep -q -E "BENCH FAIL|%Error|CHECK FAILED" "$log"; then
        passed=$((passed + 1))
        echo "$run: pass"
    else
        other=$((other + 1))
        echo "$run: fail ($(grep -m1 -E "BENCH FAIL|%Error|CHECK FAILED" "$log" || echo "no BENCH PASS"))"
    fi
done

echo "node check on $rtl_dir: $passed passed, $tripped tripped the assertion, $other failed otherwise"
if [ "$expect" = pass ] && [ $tripped -eq 0 ] && [ $other -eq 0 ]; then
    echo "PASS node check"
elif [ "$expect" = trip ] && [ $tripped -gt 0 ]; then
    echo "PASS node check (the assertion trips on $rtl_dir)"
else
    echo "FAIL node check"
    exit 1
fi
