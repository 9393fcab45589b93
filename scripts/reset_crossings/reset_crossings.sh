#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_crossings.sh
# Reset-domain crossing check of the vce_top RTL
# ----------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

rtl=${1:-$repo/rtl}
work=${RESET_CROSSINGS_WORK:-$repo/build/reset_crossings}

fail() {
    echo "reset_crossings: $*" >&2
    echo "check-reset-crossings: FAIL"
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

command -v yosys > /dev/null || fail "yosys is not on PATH"
command -v python3 > /dev/null || fail "python3 is not on PATH"
[ -d "$rtl" ] || fail "missing RTL folder $rtl"

# The file list of design.json, taken from the given RTL folder
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$repo/design.json") \
    || fail "cannot read design.json"
sources=()
for file in $files; do
    [ -s "$rtl/${file#rtl/}" ] || fail "missing input $rtl/${file#rtl/}"
    sources+=("$rtl/${file#rtl/}")
done

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/design.json "$work"/yosys.log "$work"/check.log

# ----------------------------------------------------------------------
# Elaborate
# ----------------------------------------------------------------------

# Functional mode: scan_mode is tied low, so that each reset net is traced
# through its synchronizer and not straight to the port.
timeout 300 yosys -q -l "$work/yosys.log" -p "
    read_slang -I $rtl $here/stubs.sv ${sources[*]} --top vce_top
    hierarchy -top vce_top
    proc
    flatten
    delete -port vce_top/scan_mode
    connect -set scan_mode 1'b0
    opt_expr
    opt_clean
    memory
    opt_expr
    opt_clean
    write_json $work/design.json
" > /dev/null 2>&1
status=$?
[ $status = 0 ] || { grep -i error "$work/yosys.log" | head -20; fail "yosys ended with status $status, see $work/yosys.log"; }
[ -s "$work/design.json" ] || fail "yosys wrote no netlist"

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

timeout 300 python3 "$here/reset_crossings.py" "$work/design.json" > "$work/check.log" 2>&1
status=$?
grep '^reset_crossings' "$work/check.log"
grep -q '^reset_crossings: FAIL' "$work/check.log" && fail "crossings or errors above"
[ $status = 0 ] || { tail -5 "$work/check.log"; fail "python ended with status $status, see $work/check.log"; }
[ "$(grep -c '^reset_crossings: PASS' "$work/check.log")" = 1 ] || fail "no verdict in $work/check.log"
echo "check-reset-crossings: PASS"
