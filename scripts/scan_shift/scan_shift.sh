#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh
# Scan chain trace and shift simulation of vce_top
# ----------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

design=${1:-$repo/build/flow/results/sky130hd/vce_top/base/3_place.odb}
[ $# -gt 0 ] && shift
work=${SCAN_SHIFT_WORK:-$repo/build/scan_shift}
fault=${SCAN_SHIFT_FAULT:-}

fail() {
    echo "scan_shift: $*" >&2
    echo "check-scan-shift: FAIL"
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

for tool in openroad python3 iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$design" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$here/vce_shift_tb.v"; do
    [ -s "$file" ] || fail "missing input $file"
done
case "$fault" in
    ""|move|enable) ;;
    *) fail "unknown SCAN_SHIFT_FAULT $fault (move or enable)" ;;
esac

mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
rm -f "$work"/vce_top.v "$work"/vce_top_bad.v "$work"/sram_quiet.v "$work"/lengths.args \
    "$work"/shift_tb.vvp "$work"/*.log

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

total_start=$SECONDS
echo "scan_shift: design $design"
case "$design" in
    *.odb)
        SCAN_SHIFT_ODB=$design SCAN_SHIFT_NETLIST=$work/vce_top.v \
            timeout 300 openroad -exit -no_init -threads 1 "$here/write_netlist.tcl" > "$work/netlist.log" 2>&1
        status=$?
        [ $status = 0 ] || { tail -5 "$work/netlist.log"; fail "openroad ended with status $status, see $work/netlist.log"; }
        ;;
    *.v)
        cp "$design" "$work/vce_top.v" || fail "cannot copy $design"
        ;;
    *)
        fail "$design is neither a database nor a netlist"
        ;;
esac
[ -s "$work/vce_top.v" ] || fail "no netlist written"
netlist=$work/vce_top.v

models=("$cells/sky130_fd_sc_hd.v" "$sram")

# The bad copies damage chain 3 to show the check failing.
if [ -n "$fault" ]; then
    timeout 300 python3 "$here/scan_chains.py" "$netlist" --models "${models[@]}" \
        --fault "$fault" --fault-out "$work/vce_top_bad.v" > "$work/fault.log" 2>&1
    status=$?
    cat "$work/fault.log"
    [ $status = 0 ] || fail "no bad copy made, see $work/fault.log"
    netlist=$work/vce_top_bad.v
fi
echo "scan_shift: sha256 $(sha256sum < "$netlist" | cut -c1-16)"

# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------

start=$SECONDS
timeout 300 python3 "$here/scan_chains.py" "$netlist" --models "${models[@]}" \
    --lengths "$work/lengths.args" > "$work/trace.log" 2>&1
status=$?
cat "$work/trace.log"
[ $status = 0 ] || fail "chain trace failed with status $status, see $work/trace.log"
grep -q '^scan_chains: PASS' "$work/trace.log" || fail "no trace verdict in $work/trace.log"
[ "$(grep -c '^+length' "$work/lengths.args")" = 8 ] || fail "trace gave no length for every chain"
echo "scan_shift: traced in $((SECONDS - start)) s"

# ----------------------------------------------------------------------
# Quiet SRAM model
# ----------------------------------------------------------------------

# The kit model prints every access and declares mem after its first use,
# which Icarus rejects. The copy sets VERBOSE to 0 and moves mem up.
sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/^ *output \[DATA_WIDTH-1:0\] dout1;/a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
    "$sram" > "$work/sram_quiet.v"

[ "$(grep -c 'parameter VERBOSE = 0 ;' "$work/sram_quiet.v")" = 1 ] || fail "SRAM model: VERBOSE not set"
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\];' "$work/sram_quiet.v")" = 1 ] || fail "SRAM model: mem not moved"

# ----------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------

cd "$work" || fail "cannot enter $work"

start=$SECONDS
timeout 300 iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -s vce_shift_tb -o shift_tb.vvp \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" sram_quiet.v "$netlist" "$here/vce_shift_tb.v" \
    > compile.log 2>&1
status=$?
[ $status = 0 ] || { tail -20 compile.log; fail "iverilog ended with status $status, see $work/compile.log"; }
echo "scan_shift: compiled in $((SECONDS - start)) s"

start=$SECONDS
timeout 1800 vvp -n shift_tb.vvp $(cat lengths.args) "$@" > run.log 2>&1
status=$?
grep '^scan_shift' run.log
[ $status = 0 ] || fail "vvp ended with status $status, see $work/run.log"
echo "scan_shift: simulated in $((SECONDS - start)) s, $((SECONDS - total_start)) s in all"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

grep -q 'scan_shift: ERROR\|scan_shift: FAIL' run.log && fail "scan_out differs from scan_in, see $work/run.log"
[ "$(grep -c '^scan_shift: PASS' run.log)" = 1 ] || fail "no verdict in $work/run.log"
echo "check-scan-shift: PASS"
