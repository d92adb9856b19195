#!/usr/bin/env bash
# Stream a routed level to GDS
# Usage: flow/lib/stream.sh LEVEL [BLOCK_LEF BLOCK_GDS]
set -euo pipefail

level=$1
out_dir=build/$level
platform=$FLOW_HOME/platforms/asap7
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
for master in fakeram7_128x64 fakeram_256x128 fakeram7_256x32 fakeram_256x64; do
  lefs+=("$platform/lef/$master.lef")
done
gds_files=("$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)
if [ $# -ge 3 ]; then
  lefs+=("$(realpath "$2")")
  gds_files+=("$(realpath "$3")")
fi

# Write the layer setup with the LEFs, whose paths count from the DEF's folder
echo "== $level stream"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$out_dir/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$out_dir"

# Merge the DEF with the cells' layouts
# The SRAM macros have an abstract only, so their cells stay empty.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$level" -rd in_def="$out_dir/6_final.def" \
  -rd in_files="${gds_files[*]}" -rd seal_file="" -rd out_file="$out_dir/6_final.tmp.gds" \
  -rd tech_file="$out_dir/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" \
  > "$out_dir/logs/6_stream.log" 2>&1 || { tail -20 "$out_dir/logs/6_stream.log"; exit 1; }
if grep -q "ERROR" "$out_dir/logs/6_stream.log"; then
  grep "ERROR" "$out_dir/logs/6_stream.log" | head -20
  exit 1
fi
mv "$out_dir/6_final.tmp.gds" "$out_dir/6_final.gds"
ls -l "$out_dir/6_final.gds"
