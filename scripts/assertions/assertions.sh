#!/usr/bin/env bash
# ----------------------------------------------------------------------
# assertions.sh
# Bench runs of vce_top with RTL assertions enabled
# ----------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

fail() {
    echo "assertions: $*" >&2
    echo "check-assertions: FAIL"
    exit 1
}

root=${1:-${ASSERTIONS_ROOT:-$repo}}
[ -d "$root" ] || fail "missing project root $root"
root=$(cd "$root" && pwd)
work=${ASSERTIONS_WORK:-$root/build/assertions}
[[ $work = /* ]] || work=$PWD/$work
jobs=${ASSERTIONS_JOBS:-4}
limit=${ASSERTIONS_TIMEOUT:-300}
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "ASSERTIONS_JOBS is not a positive number"
[[ $limit =~ ^[1-9][0-9]*$ ]] || fail "ASSERTIONS_TIMEOUT is not a positive number of seconds"

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

for tool in verilator make python3 prlimit timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -s "$root/design.json" ] || fail "missing input $root/design.json"

# One line per item: name, then the value
settings=$(python3 - "$root/design.json" << 'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print("period", design["clocks"][0]["period_ns"])
print("timescale", bench["timescale"])
print("top", bench["top"])
for file in design["files"] + bench["files"]:
    print("source", file)
for folder in design["inc"] + bench["inc"]:
    print("include", folder)
for plusargs in bench["plusargs"]:
    print("run", plusargs)
EOF
) || fail "cannot read $root/design.json"

period=$(sed -n 's/^period //p' <<< "$settings")
timescale=$(sed -n 's/^timescale //p' <<< "$settings")
top=$(sed -n 's/^top //p' <<< "$settings")
mapfile -t runs < <(sed -n 's/^run //p' <<< "$settings")
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no bench run"

sources=()
for file in $(sed -n 's/^source //p' <<< "$settings"); do
    [ -s "$root/$file" ] || fail "missing input $root/$file"
    sources+=("$root/$file")
done
includes=(-I"$root/tb")
for folder in $(sed -n 's/^include //p' <<< "$settings"); do
    includes+=(-I"$root/$folder")
done
[ -d "$root/tests/cases" ] || fail "missing input $root/tests/cases"

# ----------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------

# The SRAM wrapper and the clock gate instantiate the kit's macro and
# cell, so their functional models are read from the PDK.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
    [ -s "$file" ] || fail "missing input $file"
done

mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work/obj" "$work/runs" "$work/sram_quiet.v" "$work/verilator.log" "$work/make.log"
mkdir -p "$work/runs" || fail "cannot create $work/runs"

# The kit's SRAM model prints every access. The copy sets VERBOSE to 0.
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$work/sram_quiet.v"
[ "$(grep -c 'parameter VERBOSE = 0 ;' "$work/sram_quiet.v")" = 1 ] || fail "SRAM model: VERBOSE not set"

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

echo "assertions: root $root"
start=$SECONDS
cd "$root" || fail "cannot enter $root"

timeout 1200 verilator --assert --timing --timescale "$timescale" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module "$top" -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    "${includes[@]}" -I"$root" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sram_quiet.v" "${sources[@]}" \
    > "$work/verilator.log" 2>&1
status=$?
[ $status = 0 ] || { grep '%Error' "$work/verilator.log" | head -20; fail "verilator ended with status $status, see $work/verilator.log"; }

timeout 1200 make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    > "$work/make.log" 2>&1
status=$?
[ $status = 0 ] || { grep -i 'error' "$work/make.log" | head -20; fail "make ended with status $status, see $work/make.log"; }
[ -x "$work/obj/bench" ] || fail "no simulator in $work/obj"
grep -q 'Assertion failed' "$work"/obj/*.cpp || fail "the built model holds no assertion"
echo "assertions: built in $((SECONDS - start)) s"

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# Each run writes its exit status beside its log, and a run killed on the
# time-out has status 124.
start=$SECONDS
names=()
running=0
for plusargs in "${runs[@]}"; do
    name=$(sed 's/^+//; s/ *+/,/g; s/[^A-Za-z0-9=,._-]/_/g' <<< "$plusargs")
    names+=("$name")
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
    (
        # shellcheck disable=SC2086
        timeout "$limit" prlimit --fsize=50000000 --core=0 --stack=1000000000 \
            "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" \
            > "$work/runs/$name.log" 2>&1
        echo $? > "$work/runs/$name.status"
    ) &
    running=$((running + 1))
done
wait
echo "assertions: ${#runs[@]} runs in $((SECONDS - start)) s"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

# A run passes on exit status 0, one BENCH PASS line and no message of
# Verilator or of the bench's own failure.
failed=0
for index in "${!runs[@]}"; do
    log=$work/runs/${names[$index]}.log
    status=$(cat "$work/runs/${names[$index]}.status" 2> /dev/null)
    problem=$(grep -m1 -E '%Error|%Fatal|%Warning|Assertion failed|BENCH FAIL' "$log" 2> /dev/null)
    if [ -z "$status" ]; then
        problem="no exit status"
    elif [ "$status" = 124 ]; then
        problem="time-out after $limit s${problem:+, $problem}"
    elif [ -z "$problem" ] && [ "$status" != 0 ]; then
        problem="exit status $status"
    elif [ -z "$problem" ] && [ "$(grep -c '^BENCH PASS$' "$log")" != 1 ]; then
        problem="no verdict in the log"
    fi
    if [ -z "$problem" ]; then
        printf 'PASS  %s\n' "${runs[$index]}"
    else
        printf 'FAIL  %-28s %s\n' "${runs[$index]}" "$problem"
        failed=$((failed + 1))
    fi
done

[ $failed = 0 ] || fail "$failed of ${#runs[@]} runs failed, logs in $work/runs"
echo "check-assertions: PASS"
