#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
limit=${SCAN_FLUSH_TIMEOUT:-900}
build_dir=""
kit_flops=0

usage="usage: scripts/scan_flush.sh DATABASE [--build DIR] [--kit-flops]"
database=""
while [ $# -gt 0 ]; do
    case $1 in
        --build) build_dir=$2; shift 2 ;;
        --kit-flops) kit_flops=1; shift ;;
        -*) echo "SCAN FLUSH FAIL: unknown option $1 ($usage)"; exit 2 ;;
        *) database=$1; shift ;;
    esac
done
if [ -z "$database" ]; then
    echo "SCAN FLUSH FAIL: no database ($usage)"
    exit 2
fi

for tool in openroad python3 iverilog vvp timeout; do
    if ! command -v $tool > /dev/null; then
        echo "SCAN FLUSH FAIL: $tool not found"
        exit 1
    fi
done
if [ ! -f "$database" ]; then
    echo "SCAN FLUSH FAIL: no database $database"
    exit 1
fi
build_dir=${build_dir:-build/scanflush/$(basename "$database" .odb)}
mkdir -p "$build_dir"
rm -f "$build_dir"/{netlist.v,simulation.v,chains.txt,plusargs.txt,scan_flush.vvp,*.log}
echo "SCAN FLUSH database $database, $(date -r "$database" '+%F %T')"

# models: a cell takes the model of its own name from tb/models, else the kit's
# RVT model. The kit's scan flip-flop model makes the shift about 1.7 times as
# long in Icarus, so tb/models has its own unless --kit-flops is given.
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
models=($kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_OA_RVT_TT_201020.v
        $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
        $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/models/fakeregfile_128x64.v)
if [ $kit_flops -eq 0 ]; then
    models+=(tb/models/kit_cells.v)
fi
for model in "${models[@]}"; do
    if [ ! -f "$model" ]; then
        echo "SCAN FLUSH FAIL: no model file $model"
        exit 1
    fi
done

run() {
    local step=$1 log=$2
    shift 2
    local start=$SECONDS status=0
    timeout "$limit" "$@" > "$build_dir/$log" 2>&1 || status=$?
    grep '^SCAN FLUSH' "$build_dir/$log" || true
    if [ $status -ne 0 ]; then
        grep -v '^SCAN FLUSH' "$build_dir/$log" | tail -n 5 || true
        echo "SCAN FLUSH FAIL: $step exited with $status (124 is a time-out), see $build_dir/$log"
        exit 1
    fi
    echo "SCAN FLUSH $step: $((SECONDS - start)) s"
}

# netlist
run netlist openroad.log env FLOW_DIR="${FLOW_DIR:-build/flow}" SCAN_DATABASE="$database" \
    SCAN_NETLIST="$build_dir/netlist.v" openroad -no_init -exit -threads 2 scripts/scan_flush_netlist.tcl
if [ ! -s "$build_dir/netlist.v" ]; then
    echo "SCAN FLUSH FAIL: no netlist written, see $build_dir/openroad.log"
    exit 1
fi

# chains from the netlist
run trace trace.log python3 scripts/scan_flush_chains.py --netlist "$build_dir/netlist.v" \
    --models "${models[@]}" --simulation-netlist "$build_dir/simulation.v" \
    --report "$build_dir/chains.txt" --plusargs "$build_dir/plusargs.txt"

# compile
run compile iverilog.log iverilog -g2012 -o "$build_dir/scan_flush.vvp" -s scan_flush_tb \
    tb/scan_flush_tb.sv "$build_dir/simulation.v" "${models[@]}"

# shift
read -r -a plusargs < "$build_dir/plusargs.txt"
run shift vvp.log vvp -n "$build_dir/scan_flush.vvp" "${plusargs[@]}"
verdicts=$(grep -c '^SCAN FLUSH \(PASS\|FAIL\):' "$build_dir/vvp.log" || true)
if [ "$verdicts" -ne 1 ]; then
    echo "SCAN FLUSH FAIL: no single verdict line in $build_dir/vvp.log"
    exit 1
fi
grep -q '^SCAN FLUSH PASS:' "$build_dir/vvp.log"
