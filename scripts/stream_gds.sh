#!/usr/bin/env bash
set -euo pipefail

flow_dir=$(realpath "${FLOW_DIR:?FLOW_DIR is not set}")
flow_home=/opt/orfs/flow
platform=$flow_home/platforms/asap7
top=snipefly_enc
def=$flow_dir/final.def
gds=$flow_dir/final.gds
streamed=$flow_dir/final.streamed.gds
log=$flow_dir/final_gds.log
python=${PYTHON_EXE:-python3}

if [ ! -f "$def" ]; then
    echo "stream: FAIL, no $def"
    exit 1
fi

# the memory macro ships without layout and stays an empty cell
allow_empty=fakeregfile_128x64

# run-time copy of the kit's technology, its LEF paths counted from the DEF's folder
lyt=$flow_dir/klayout.lyt
"$python" $flow_home/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output "$lyt" \
    --lef-files $platform/lef/asap7_tech_1x_201209.lef \
                $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
                $platform/lef/fakeregfile_128x64.lef \
    --reference-dir "$(dirname "$def")"

# merge the cells' layout into the routed DEF
rm -f "$gds" "$streamed"
status=0
GDS_ALLOW_EMPTY="$allow_empty" klayout -zz \
    -rd design_name=$top \
    -rd in_def="$def" \
    -rd in_files="$(echo $platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)" \
    -rd seal_file= \
    -rd out_file="$streamed" \
    -rd tech_file="$lyt" \
    -rd layer_map= \
    -r $flow_home/util/def2stream.py > "$log" 2>&1 || status=$?
cat "$log"

# the merge's exit status is its error count modulo 256, so its log is read too
if [ $status -ne 0 ] || grep -q '^\[ERROR\]' "$log"; then
    echo "stream: FAIL, the merge reported errors (status $status)"
    exit 1
fi

# DEF units of 1 nm against the kit's 0.25 nm grid is the only expected warning
if grep -i 'warning' "$log" | grep -v 'DEF UNITS does not match reader DBU' | grep -v "Matches GDS_ALLOW_EMPTY"; then
    echo "stream: FAIL, the merge gave warnings"
    exit 1
fi

"$python" "$(dirname "$0")/check_stream.py" "$streamed" "$def" --top $top --allow-empty "$allow_empty"
mv "$streamed" "$gds"
echo "stream: wrote $gds"
