#!/usr/bin/env bash
# ----------------------------------------------------------------------
# idle_power.sh
# Idle against full-load standard-cell power of vce_top
# ----------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

odb=${IDLE_POWER_ODB:-$repo/build/flow/results/sky130hd/vce_top/base/3_place.odb}
netlist=${IDLE_POWER_NETLIST:-}
sdc=${IDLE_POWER_SDC:-${odb%.odb}.sdc}
spef=${IDLE_POWER_SPEF:-}
work=${IDLE_POWER_WORK:-$repo/build/idle_power}
load_from=${IDLE_POWER_LOAD_FROM:-}
load_args=${IDLE_POWER_LOAD_ARGS:-}
idle_args=${IDLE_POWER_IDLE_ARGS:-}
cases=$repo/tests/cases/workload

fail() {
    echo "idle_power: $*" >&2
    echo "check-idle-power: FAIL"
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

for tool in iverilog vvp openroad python3; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
sram_lib=$repo/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
for file in "$odb" "$sdc" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$sram_lib" \
        "$cases/stim0.hex" "$cases/stim1.hex" "$cases/expect.hex" "$cases/frames.hex" ${netlist:+"$netlist"} ${spef:+"$spef"}; do
    [ -s "$file" ] || fail "missing input $file"
done

# Paths given from the project's root still hold once the work folder is
# entered.
odb=$(realpath -m "$odb")
sdc=$(realpath -m "$sdc")
[ -n "$netlist" ] && netlist=$(realpath -m "$netlist")
[ -n "$spef" ] && spef=$(realpath -m "$spef")

mkdir -p "$work" || fail "cannot create $work"
cd "$work" || fail "cannot enter $work"
rm -f vce_top.v primitives_init.v sram_quiet.v power_tb.vvp ./*.log ./*.rpt idle.vcd
[ -n "$load_from" ] || rm -f load.vcd
echo "idle_power: database $odb"

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

# By default the netlist is written from the database itself, so that
# every net and pin of the VCD has its own name in the database.
start=$SECONDS
if [ -n "$netlist" ]; then
    cp "$netlist" vce_top.v || fail "cannot copy $netlist"
    echo "idle_power: netlist $netlist"
else
    echo "read_db $odb
write_verilog $work/vce_top.v" > write_netlist.tcl
    timeout 300 openroad -exit -no_init -threads 1 write_netlist.tcl > write_netlist.log 2>&1 \
        || fail "write_verilog failed, see $work/write_netlist.log"
    echo "idle_power: netlist written from the database"
fi
echo "idle_power: netlist sha256 $(sha256sum < vce_top.v | cut -c1-16)"

# ----------------------------------------------------------------------
# Cell and SRAM models
# ----------------------------------------------------------------------

# Every flip-flop and latch starts at 0 instead of X. An X from a flop
# without reset otherwise spreads through the datapath at gate level, and
# the dump would hold X where the circuit toggles.
sed -e "s/^    reg Q;\$/    reg Q;\n    initial Q = 1'b0;/" "$cells/primitives.v" > primitives_init.v
[ "$(grep -c "initial Q = 1'b0;" primitives_init.v)" -ge 12 ] || fail "cell primitives: initial values not set"

# The kit SRAM model prints every access, declares mem after its first
# use, and drives X on dout between the rising and falling edge. The copy
# is quiet, declares mem first, starts every word and dout at 0 and holds
# dout until the new read data, so only real changes are dumped.
sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/#(T_HOLD) dout[01] = 32.bx;/d' \
    -e 's/^  reg \[DATA_WIDTH-1:0\]  dout\([01]\);/  reg [DATA_WIDTH-1:0]  dout\1 = 0;/' \
    -e '/^ *output \[DATA_WIDTH-1:0\] dout1;/a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  integer word;\n  initial for (word = 0; word < RAM_DEPTH; word = word + 1) mem[word] = 0;' \
    "$sram" > sram_quiet.v
[ "$(grep -c 'parameter VERBOSE = 0 ;' sram_quiet.v)" = 1 ] || fail "SRAM model: VERBOSE not set"
[ "$(grep -c 'mem\[word\] = 0' sram_quiet.v)" = 1 ] || fail "SRAM model: mem not moved"
[ "$(grep -c "32'bx" sram_quiet.v)" = 0 ] || fail "SRAM model: X on dout not removed"
[ "$(grep -c 'dout[01] = 0;' sram_quiet.v)" = 2 ] || fail "SRAM model: dout not started at 0"

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

timeout 300 iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -s vce_power_tb -o power_tb.vvp \
    primitives_init.v "$cells/sky130_fd_sc_hd.v" sram_quiet.v vce_top.v "$here/vce_power_tb.v" \
    > compile.log 2>&1
status=$?
[ $status = 0 ] || { tail -20 compile.log; fail "iverilog ended with status $status, see $work/compile.log"; }
echo "idle_power: compiled in $((SECONDS - start)) s"

# The two scenarios run side by side
start=$SECONDS
if [ -n "$load_from" ]; then
    cp "$load_from/load.log" load.log && cp "$load_from/load.vcd" load.vcd \
        || fail "no load.log and load.vcd in $load_from"
    echo "idle_power: full-load activity taken from $load_from"
else
    # shellcheck disable=SC2086
    timeout 2400 vvp -n power_tb.vvp +scenario=load +vcd=load.vcd +cases="$cases" $load_args > load.log 2>&1 &
    load_pid=$!
fi
# shellcheck disable=SC2086
timeout 600 vvp -n power_tb.vvp +scenario=idle +vcd=idle.vcd +cases="$cases" $idle_args > idle.log 2>&1
idle_status=$?
load_status=0
[ -n "$load_from" ] || { wait $load_pid; load_status=$?; }
grep -h '^idle_power: [^c]' idle.log load.log | grep -v 'cycle [0-9]*  pairs'
[ $idle_status = 0 ] || fail "idle simulation ended with status $idle_status, see $work/idle.log"
[ $load_status = 0 ] || fail "load simulation ended with status $load_status, see $work/load.log"
for scenario in load idle; do
    grep -q '^idle_power: FAIL' $scenario.log && fail "$scenario simulation failed, see $work/$scenario.log"
    grep -q '^idle_power: simulation done' $scenario.log || fail "$scenario simulation gave no result"
    [ -s $scenario.vcd ] || fail "$scenario simulation wrote no VCD"
done
echo "idle_power: simulated in $((SECONDS - start)) s"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Three sessions at most run at once, one thread each
start=$SECONDS
run_power() {
    POWER_CORNER=$1 POWER_VCD=$work/$2.vcd POWER_ODB=$odb POWER_SDC=$sdc POWER_SPEF=$spef \
    POWER_SRAM_LIB=$sram_lib POWER_SCOPE=vce_power_tb/dut \
        timeout 1200 openroad -exit -no_init -threads 1 "$here/power.tcl" > power_$1_$2.log 2>&1
}
run_power ss load & pid_ss_load=$!
run_power ss idle & pid_ss_idle=$!
run_power tt load & pid_tt_load=$!
wait $pid_ss_idle || fail "power session ss idle failed, see $work/power_ss_idle.log"
run_power tt idle & pid_tt_idle=$!
wait $pid_ss_load || fail "power session ss load failed, see $work/power_ss_load.log"
wait $pid_tt_load || fail "power session tt load failed, see $work/power_tt_load.log"
wait $pid_tt_idle || fail "power session tt idle failed, see $work/power_tt_idle.log"
echo "idle_power: power read in $((SECONDS - start)) s"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

python3 "$here/idle_power.py" "$work" || { echo "check-idle-power: FAIL"; exit 1; }
echo "check-idle-power: PASS"
