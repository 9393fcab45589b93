#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_xsim.sh
# Gate-level simulation of vce_top through reset
# ----------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

netlist=${1:-$repo/build/flow/results/sky130hd/vce_top/base/1_2_yosys.v}
[ $# -gt 0 ] && shift
work=${RESET_XSIM_WORK:-$repo/build/xsim}

fail() {
    echo "reset_xsim: $*" >&2
    echo "check-reset-x: FAIL"
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$here/vce_reset_tb.v"; do
    [ -s "$file" ] || fail "missing input $file"
done

mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/vce_top.v "$work"/sram_quiet.v "$work"/reset_tb.vvp "$work"/compile.log "$work"/run.log

# The flow rewrites its netlist without notice, so the run uses a copy.
cp "$netlist" "$work/vce_top.v" || fail "cannot copy $netlist"
echo "reset_xsim: netlist $netlist"
echo "reset_xsim: sha256 $(sha256sum < "$work/vce_top.v" | cut -c1-16)"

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
timeout 120 iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -s vce_reset_tb -o reset_tb.vvp \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" sram_quiet.v vce_top.v "$here/vce_reset_tb.v" \
    > compile.log 2>&1
status=$?
[ $status = 0 ] || { tail -20 compile.log; fail "iverilog ended with status $status, see $work/compile.log"; }
echo "reset_xsim: compiled in $((SECONDS - start)) s"

start=$SECONDS
timeout 240 vvp -n reset_tb.vvp "$@" > run.log 2>&1
status=$?
grep '^ *[0-9.]* ns\|^reset_xsim' run.log
[ $status = 0 ] || fail "vvp ended with status $status, see $work/run.log"
echo "reset_xsim: simulated in $((SECONDS - start)) s"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

grep -q 'ERROR\|reset_xsim: FAIL' run.log && fail "unknown or wrong control outputs, see $work/run.log"
[ "$(grep -c '^reset_xsim: PASS' run.log)" = 1 ] || fail "no verdict in $work/run.log"
echo "check-reset-x: PASS"
