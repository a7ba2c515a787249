#!/bin/sh
set -u

fail() {
    echo "RESET_XSIM FAIL: $*" >&2
    exit 1
}

cd "$(dirname "$0")/.." || fail "no project root"
root=$(pwd)

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

work="$root/build/reset_xsim"
mkdir -p "$work/models" || fail "cannot create $work"

# KIT MODELS
# The kit's fakeram ORs new data into the old word, which keeps an X word
# unknown forever. Run-time copies write the data as given and drop the
# timing placeholder block, whose edge path Icarus cannot parse.
kit="$FLOW_HOME/platforms/asap7/verilog"
for macro in fakeram7_256x34 fakeram7_256x32; do
    [ -f "$kit/$macro.v" ] || fail "missing $kit/$macro.v"
    sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/endspecify/d' \
        "$kit/$macro.v" > "$work/models/$macro.v" \
        || fail "cannot copy $macro"
    grep -q 'mem\[addr_in\] <= wd_in;' "$work/models/$macro.v" \
        || fail "write port of $macro not found in the kit model"
done

# The kit's clock gate and its latch primitive come from the kit's RVT
# sequential model. Icarus 13 makes the delayed_* nets of its timing checks
# plain copies of the pins, so the model runs without a timing annotation.
seq_model="$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$seq_model" ] || fail "missing $seq_model"
awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$seq_model" > "$work/models/ICGx1_ASAP7_75t_R.v" \
    || fail "cannot copy ICGx1_ASAP7_75t_R"
awk '/^primitive altos_latch /,/^endprimitive/ { print } /^endprimitive/ && found { exit } /^primitive altos_latch / { found = 1 }' \
    "$seq_model" >> "$work/models/ICGx1_ASAP7_75t_R.v" || fail "cannot copy altos_latch"
grep -q 'altos_latch (int_fwire_IQ' "$work/models/ICGx1_ASAP7_75t_R.v" \
    || fail "ICGx1_ASAP7_75t_R not found in the kit model"
grep -q '^endprimitive' "$work/models/ICGx1_ASAP7_75t_R.v" \
    || fail "altos_latch not found in the kit model"

# SOURCE LIST
# A file given as an argument stands in for the RTL file of the same name.
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
[ -n "$rtl" ] || fail "design.json lists no files"
: > "$work/files.f"
for file in $rtl; do
    source="$root/$file"
    for replacement in "$@"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            source=$(readlink -f "$replacement")
            echo "using $source for $file"
        fi
    done
    [ -f "$source" ] || fail "missing $source"
    echo "$source" >> "$work/files.f"
done
for replacement in "$@"; do
    grep -q "/$(basename "$replacement")\$" "$work/files.f" \
        || fail "$replacement replaces no RTL file"
done
bench="$root/tests/reset_xsim/reset_xsim_tb.sv"
[ -f "$bench" ] || fail "missing $bench"

# BUILD
iverilog -g2012 -o "$work/reset_xsim.vvp" -s reset_xsim_tb \
    "$bench" $(cat "$work/files.f") \
    "$work/models/fakeram7_256x34.v" "$work/models/fakeram7_256x32.v" \
    "$work/models/ICGx1_ASAP7_75t_R.v" > "$work/build.log" 2>&1
status=$?
cat "$work/build.log"
[ $status -eq 0 ] || fail "compile error, see $work/build.log"

# RUN
result=0
for reset_case in core rx both; do
    log="$work/$reset_case.log"
    timeout 600 vvp -n "$work/reset_xsim.vvp" "+case=$reset_case" > "$log" 2>&1
    status=$?
    grep -v '^warning: ce_in=1' "$log" | tail -n 12
    if [ $status -eq 124 ]; then
        echo "case $reset_case: time-out"
        result=1
    elif [ $status -ne 0 ]; then
        echo "case $reset_case: simulator exit status $status"
        result=1
    elif grep -q 'VVP ERROR\|internal error' "$log"; then
        echo "case $reset_case: simulator error"
        result=1
    elif ! grep -q '^RESET_XSIM PASS$' "$log" || grep -q 'RESET_XSIM FAIL' "$log"; then
        echo "case $reset_case: failed"
        result=1
    fi
done

[ $result -eq 0 ] || fail "unknown or early control output, see $work/*.log"
echo "RESET_XSIM PASS"
