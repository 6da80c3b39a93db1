#!/usr/bin/env bash
# builds and runs one directed testbench (tb/NAME_tb.sv) on the RTL with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
limit=${DIRECTED_TIMEOUT:-300}
rtl_dir=${DIRECTED_RTL:-rtl}

if [ $# -ne 1 ]; then
    echo "DIRECTED FAIL: usage scripts/directed.sh NAME"
    exit 2
fi
name=$1
bench=tb/${name}_tb.sv
build_dir=${DIRECTED_BUILD:-build/directed}/$name

for tool in verilator timeout make; do
    command -v $tool > /dev/null || { echo "DIRECTED FAIL: $tool not found"; exit 1; }
done
[ -f "$bench" ] || { echo "DIRECTED FAIL: no bench $bench"; exit 1; }
sources=("$rtl_dir"/*.sv)
[ -f "${sources[0]}" ] || { echo "DIRECTED FAIL: no RTL in $rtl_dir"; exit 1; }

rm -rf "$build_dir"
mkdir -p "$build_dir"
status=0
timeout "$limit" verilator --binary --timing -j 4 -Wno-fatal --assert -Wno-lint -Wno-style \
    --top-module ${name}_tb -Mdir "$build_dir/obj" \
    "${sources[@]}" tb/models/fakeregfile_128x64.v "$bench" > "$build_dir/build.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
    tail -n 20 "$build_dir/build.log"
    echo "DIRECTED FAIL: $name build exited with $status (124 is a time-out), see $build_dir/build.log"
    exit 1
fi

# optional runtime arguments of the bench, whitespace separated
run_args=()
if [ -f "tb/${name}_tb.args" ]; then
    read -r -d '' -a run_args < "tb/${name}_tb.args" || true
fi

status=0
timeout "$limit" "$build_dir/obj/V${name}_tb" "${run_args[@]}" > "$build_dir/run.log" 2>&1 || status=$?
tail -n 5 "$build_dir/run.log"
if [ $status -ne 0 ]; then
    echo "DIRECTED FAIL: $name exited with $status (124 is a time-out), see $build_dir/run.log"
    exit 1
fi
if grep -q -E 'FAIL|%Error|Assertion failed' "$build_dir/run.log" || [ "$(tail -n 1 "$build_dir/run.log")" != "PASS" ]; then
    echo "DIRECTED FAIL: $name, see $build_dir/run.log"
    exit 1
fi
echo "DIRECTED PASS: $name"
