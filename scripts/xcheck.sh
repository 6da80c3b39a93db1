#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${XCHECK_RTL:-$root/rtl}
build_dir=${XCHECK_BUILD:-$root/build/xcheck/run}
limit=${XCHECK_TIMEOUT:-300}

while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl_dir=$2; shift 2 ;;
        --build) build_dir=$2; shift 2 ;;
        *) echo "XCHECK FAIL: unknown option $1" >&2; exit 2 ;;
    esac
done

for tool in yosys iverilog vvp timeout; do
    if ! command -v $tool > /dev/null; then
        echo "XCHECK FAIL: $tool not found"
        exit 1
    fi
done

if [ ! -d "$rtl_dir" ]; then
    echo "XCHECK FAIL: no folder $rtl_dir"
    exit 1
fi
rtl_dir=$(cd "$rtl_dir" && pwd)
sources=("$rtl_dir"/*.sv)
if [ ! -f "${sources[0]}" ]; then
    echo "XCHECK FAIL: no RTL in $rtl_dir"
    exit 1
fi
mkdir -p "$build_dir"
rm -f "$build_dir"/xcheck.v "$build_dir"/xcheck.vvp "$build_dir"/*.log
echo "XCHECK RTL $rtl_dir"

# front end
# Icarus 13 rejects several SystemVerilog constructs of the RTL (named struct patterns, whole unpacked
# array assignments), so slang elaborates it and Icarus simulates the processed design. Processes become
# multiplexers there, so an unknown select gives an unknown result, as in a netlist.
cat > "$build_dir/xcheck.ys" << EOF
read_verilog -lib $root/tb/models/fakeregfile_128x64.v $root/tb/models/kit_cells.v
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top snipefly_enc ${sources[*]}
hierarchy -check -top snipefly_enc
proc
opt_clean
check -assert
write_verilog -noattr $build_dir/xcheck.v
EOF
status=0
timeout "$limit" yosys -q -l "$build_dir/yosys.log" "$build_dir/xcheck.ys" > /dev/null || status=$?
if [ $status -ne 0 ]; then
    tail -n 20 "$build_dir/yosys.log"
    echo "XCHECK FAIL: front end exited with $status (124 is a time-out), see $build_dir/yosys.log"
    exit 1
fi

# compile
status=0
timeout "$limit" iverilog -g2012 -o "$build_dir/xcheck.vvp" -s xcheck_tb \
    "$root/tb/xcheck_tb.sv" "$build_dir/xcheck.v" "$root/tb/models/fakeregfile_128x64.v" \
    "$root/tb/models/kit_cells.v" > "$build_dir/iverilog.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
    tail -n 20 "$build_dir/iverilog.log"
    echo "XCHECK FAIL: compile exited with $status (124 is a time-out), see $build_dir/iverilog.log"
    exit 1
fi

# simulate
status=0
timeout "$limit" vvp -n "$build_dir/xcheck.vvp" > "$build_dir/vvp.log" 2>&1 || status=$?
grep '^XCHECK' "$build_dir/vvp.log" || true
if [ $status -eq 124 ]; then
    echo "XCHECK FAIL: simulation timed out after $limit s"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "XCHECK FAIL: vvp exited with $status, see $build_dir/vvp.log"
    exit 1
fi
verdicts=$(grep -c '^XCHECK \(PASS\|FAIL\):' "$build_dir/vvp.log" || true)
if [ "$verdicts" -ne 1 ]; then
    echo "XCHECK FAIL: no single verdict line in $build_dir/vvp.log"
    exit 1
fi
grep -q '^XCHECK PASS:' "$build_dir/vvp.log"
