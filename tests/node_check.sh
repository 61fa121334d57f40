#!/usr/bin/env bash
# ==============================================================================
# node_check.sh : top bench with the shaper's node-state check
# ==============================================================================

# Usage: node_check.sh RTL_DIR OUT EXPECT [DESIGN]
# Builds the top's bench on the RTL in RTL_DIR with rtl/checks bound in and
# runs every run of the top's design file (DESIGN; designs/qm_top.json when
# not given, a late change's file names its patched sources). Each design
# file under an rtl folder is taken from RTL_DIR instead. EXPECT is "pass"
# (every run ends in BENCH PASS with no error) or "trip" (some run stops on
# the node-state assertion).
set -eo pipefail
rtl_dir=$1
out=$2
expect=$3
design=${4:-designs/qm_top.json}
period=1.1764

case $expect in
    pass|trip) ;;
    *) echo "FAIL: unknown expectation '$expect'"; exit 1 ;;
esac
for tool in verilator python3; do
    command -v $tool > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -f "$design" ] || { echo "FAIL: no design file $design"; exit 1; }

# Design and bench files in the order of the top's design file
mapfile -t lines < <(python3 - "$rtl_dir" "$design" <<'EOF'
import json, os, sys
rtl_dir, design_file = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))
def mapped(name):
    parts = name.split("/")
    if "rtl" not in parts:
        return name
    return os.path.join(rtl_dir, *parts[parts.index("rtl") + 1:])
names = ["tests/eco/icg_model.sv"] + [mapped(name) for name in design["files"] + design["bench"]["files"]]
names.append("rtl/checks/qm_shaper_node_check.sv")
runs = [arg.lstrip("+") for arg in design["bench"]["plusargs"]]
bench = [name for name in design["bench"]["files"] if "rtl" not in name.split("/")]
includes = [rtl_dir] + sorted({os.path.dirname(name) for name in bench})
print(" ".join(names))
print(",".join(runs))
print(" ".join("-I" + folder for folder in includes))
EOF
)
files=${lines[0]}
runs=${lines[1]}
includes=${lines[2]}
[ -n "$runs" ] || { echo "FAIL: no runs in $design"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
# The same start values and defines as sign-off's bench
verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style --top-module qm_tb \
    --timescale 1ns/1ps --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
    $includes --Mdir "$out/obj" -o qm_tb $files > "$out/build.log" 2>&1 \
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

echo "node check on $rtl_dir ($design): $passed passed, $tripped tripped the assertion, $other failed otherwise"
if [ "$expect" = pass ] && [ $tripped -eq 0 ] && [ $other -eq 0 ]; then
    echo "PASS node check"
elif [ "$expect" = trip ] && [ $tripped -gt 0 ]; then
    echo "PASS node check (the assertion trips on $rtl_dir)"
else
    echo "FAIL node check"
    exit 1
fi
