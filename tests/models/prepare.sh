#!/usr/bin/env bash
# Simulation sources of the block
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 OUT_DIR rtl|elaborated|netlist [TOP_NETLIST PARTITION_NETLIST]" >&2
  exit 2
fi
out_dir=$1
kind=$2
repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
mkdir -p "$out_dir"
sources=$out_dir/sources.f
rm -f "$sources"

mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
: "${FLOW_HOME:=/opt/orfs/flow}"

# Write the kit models for every flavour
python3 tests/models/kit_cells.py "$out_dir/kit_cells.v"

# Fail on a partition instance with parameters. The partition declares none,
# so a netlist that carries them was written wrongly and is not mended here.
check_partition_instance() {
  if perl -0777 -ne 'exit(/\bfbc_enc\s*#/ ? 0 : 1)' "$1"; then
    echo "prepare: $1 instantiates fbc_enc with parameters, which the partition does not declare:" >&2
    grep -n -A4 -E "\bfbc_enc\s*#" "$1" | head -6 | sed 's/^/  /' >&2
    exit 1
  fi
}

# Elaborate rtl/ with read_slang into plain Verilog, keeping the partition a module of its own
elaborate() {
  local top
  for top in fbc fbc_enc; do
    TOP=$top OUT=$out_dir/rtl_$top.v RTL_FILES="${rtl_files[*]}" FLOW_HOME=$FLOW_HOME \
      yosys -q -l "$out_dir/rtl_$top.log" -c tests/models/elaborate.tcl > /dev/null
    check_partition_instance "$out_dir/rtl_$top.v"
    echo "$out_dir/rtl_$top.v" >> "$sources"
  done
}

case $kind in
  rtl)

    # Take the RTL as it is if iverilog elaborates it
    if iverilog -g2012 -o /dev/null -s fbc "${rtl_files[@]}" sram/*.sv "$out_dir/kit_cells.v" \
        > "$out_dir/rtl_native.log" 2>&1; then
      echo "prepare: iverilog elaborates rtl/ as written"
      printf '%s\n' "${rtl_files[@]}" > "$sources"
    else
      errors=$(grep -c "error:" "$out_dir/rtl_native.log" || true)
      echo "prepare: iverilog cannot elaborate rtl/ ($errors errors, see $out_dir/rtl_native.log):"
      grep "error:" "$out_dir/rtl_native.log" | sed -E 's/^([^:]+:[0-9]+): error: (.*)$/\1 \2/' \
        | sort -u -t' ' -k1,1 | head -12 | sed 's/^/  /'
      echo "prepare: simulating the read_slang elaboration of rtl/ instead"
      elaborate
    fi
    ;;

  elaborated)
    echo "prepare: simulating the read_slang elaboration of rtl/"
    elaborate
    ;;

  netlist)
    top_netlist=${3:-build/fbc/1_synth.v}
    partition_netlist=${4:-build/fbc_enc/1_synth.v}
    for netlist in "$top_netlist" "$partition_netlist"; do
      if [ ! -s "$netlist" ]; then
        echo "prepare: no netlist $netlist" >&2
        exit 1
      fi
    done
    echo "prepare: top $top_netlist ($(sha256sum < "$top_netlist" | cut -c1-12))"
    echo "prepare: partition $partition_netlist ($(sha256sum < "$partition_netlist" | cut -c1-12))"
    check_partition_instance "$top_netlist"
    echo "$top_netlist" >> "$sources"
    echo "$partition_netlist" >> "$sources"
    ;;

  *)
    echo "prepare: unknown kind $kind" >&2
    exit 1
    ;;
esac

# Add the macro models and the kit cells
ls sram/*.sv >> "$sources"
echo "$out_dir/kit_cells.v" >> "$sources"
