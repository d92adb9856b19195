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

# Drop the parameter overrides that yosys leaves on the partition instance,
# because the partition module has no parameters and iverilog refuses them.
strip_partition_parameters() {
  perl -0pe 's/\bfbc_enc\s*#\((?:[^()]|\([^()]*\))*\)\s*(\\?u_enc\b)/fbc_enc $1/g' "$1" > "$2"
  if grep -q "fbc_enc #(" "$2"; then
    echo "prepare: could not strip the parameters of u_enc in $1" >&2
    exit 1
  fi
}

# Elaborate rtl/ with read_slang into plain Verilog, keeping the partition a module of its own
elaborate() {
  local lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
  local top black_box
  for top in fbc fbc_enc; do
    black_box=""
    [ "$top" = fbc ] && black_box="--blackboxed-module fbc_enc"
    yosys -q -l "$out_dir/rtl_$top.log" -p "
      read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
      read_liberty -lib $lib_dir/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
      read_verilog -lib sram/fakeram7_128x64.sv sram/fakeram7_256x32.sv sram/fakeram_256x128.sv sram/fakeram_256x64.sv
      read_slang --top $top $black_box ${rtl_files[*]}
      hierarchy -top $top
      proc
      opt_clean
      write_verilog -noattr $out_dir/rtl_$top.raw.v" > /dev/null
    strip_partition_parameters "$out_dir/rtl_$top.raw.v" "$out_dir/rtl_$top.v"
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
    strip_partition_parameters "$top_netlist" "$out_dir/netlist_fbc.v"
    echo "$out_dir/netlist_fbc.v" >> "$sources"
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
