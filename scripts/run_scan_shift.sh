#!/usr/bin/env bash
# Scan shift through every chain
set -uo pipefail

cd "$(dirname "$0")/.."
level=fbc_enc
stage=""
given_netlist=""
given_report=""
while [ $# -gt 0 ]; do
  case $1 in
    fbc|fbc_enc) level=$1 ;;
    --stage) stage=$2; shift ;;
    --netlist) given_netlist=$2; shift ;;
    --report) given_report=$2; shift ;;
    *) echo "usage: $0 [fbc_enc|fbc] [--stage STAGE | --netlist LEVEL_NETLIST [--report SCAN_CHAINS]]" >&2
       exit 2 ;;
  esac
  shift
done

out_dir=build/checks/scan/$level
mkdir -p "$out_dir"
fail() {
  echo "scan shift: $1"
  echo "FAIL scan shift ($level)"
  exit 1
}

# Take the latest stitched stage of a level unless one is named
latest_stage() {
  local candidate
  for candidate in 6_final 5_route 4_cts 3_place; do
    if [ -s "build/$1/$candidate.odb" ]; then
      echo "$candidate"
      return
    fi
  done
}

# Write a level's netlist from its database
write_netlist() {
  local name=$1 from=$2
  local database=build/$name/$from.odb
  [ -s "$database" ] || fail "no database $database"
  echo "scan shift: $database ($(stat -c %y "$database" | cut -c1-19))"
  echo "read_db $database
write_verilog $out_dir/${name}_$from.v" > "$out_dir/write_$name.tcl"
  openroad -no_init -exit -threads 2 "$out_dir/write_$name.tcl" > "$out_dir/write_$name.log" 2>&1 \
    || { tail -5 "$out_dir/write_$name.log"; fail "openroad could not write $name"; }
  [ -s "$out_dir/${name}_$from.v" ] || fail "no netlist written for $name"
}

echo "== scan shift: netlists ($level)"
start=$(date +%s)
if [ -n "$given_netlist" ]; then
  [ -s "$given_netlist" ] || fail "no netlist $given_netlist"
  stage=given
  netlists=("$given_netlist")
  echo "scan shift: $given_netlist"
else
  [ -n "$stage" ] || stage=$(latest_stage "$level")
  [ -n "$stage" ] || fail "no placed database of $level"
  write_netlist "$level" "$stage"
  netlists=("$out_dir/${level}_$stage.v")
fi
reports=()

# Keep the flow's chain report from the same moment as the netlist
take_report() {
  if [ -s "build/$1/scan_chains.txt" ]; then
    cp "build/$1/scan_chains.txt" "$out_dir/scan_chains_$1.txt"
    reports+=(--expected "$out_dir/scan_chains_$1.txt")
  fi
}
if [ -n "$given_report" ]; then
  reports+=(--expected "$given_report")
elif [ -z "$given_netlist" ]; then
  take_report "$level"
fi
defines=()
if [ "$level" = fbc ]; then
  partition_stage=$(latest_stage fbc_enc)
  [ -n "$partition_stage" ] || fail "no placed database of fbc_enc"
  write_netlist fbc_enc "$partition_stage"
  netlists+=("$out_dir/fbc_enc_$partition_stage.v")
  take_report fbc_enc
  defines+=(-DTOP_LEVEL)
fi
if [ ${#reports[@]} -eq 0 ]; then
  [ -n "$given_netlist" ] || fail "no scan_chains.txt from the flow"
  echo "scan shift: no chain report given with the netlist, lengths come from tracing alone"
fi

# Trace every chain for its length and inversion
echo "== scan shift: trace"
python3 tests/scan/scan_chains.py --top "$level" "${reports[@]}" --include "$out_dir/chains.svh" \
  "${netlists[@]}" || fail "the chains do not trace"

# Compile
echo "== scan shift: compile"
python3 tests/models/kit_cells.py "$out_dir/kit_cells.v" || fail "no kit cell models"
iverilog -g2012 "${defines[@]}" -o "$out_dir/scan_shift.vvp" -s scan_shift_tb -I "$out_dir" \
  tests/scan/scan_shift_tb.sv "${netlists[@]}" sram/*.sv "$out_dir/kit_cells.v" \
  > "$out_dir/compile.log" 2>&1 || { grep -i error "$out_dir/compile.log" | head -20; fail "compile failed"; }

# Shift, with a time limit so that a hang fails
echo "== scan shift: simulate"
timeout 3600 stdbuf -oL vvp -n "$out_dir/scan_shift.vvp" 2>&1 | tee "$out_dir/sim.log"
status=${PIPESTATUS[0]}
echo "scan shift: $(($(date +%s) - start)) s in all"
[ "$status" -eq 0 ] || fail "simulator exited with $status"
grep -q "^scan shift: PASS$" "$out_dir/sim.log" || fail "the bench did not report PASS"
echo "PASS scan shift ($level, $stage)"
