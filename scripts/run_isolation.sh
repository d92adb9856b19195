#!/usr/bin/env bash
# Isolation through an off-on cycle
set -uo pipefail

cd "$(dirname "$0")/.."
kind=elaborated
netlists=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist)
      kind=netlist
      if [ $# -ge 3 ] && [ "${2#-}" = "$2" ]; then
        netlists=("$2" "$3")
        shift 2
      fi
      ;;
    *) echo "usage: $0 [--netlist [TOP_NETLIST PARTITION_NETLIST]]" >&2; exit 2 ;;
  esac
  shift
done

out_dir=build/checks/isolation/$kind
log=$out_dir/sim.log
mkdir -p "$out_dir"
fail() {
  echo "isolation: $1"
  echo "FAIL isolation ($kind)"
  exit 1
}

# Gather the block's sources
echo "== isolation: sources ($kind)"
start=$(date +%s)
tests/models/prepare.sh "$out_dir" "$kind" "${netlists[@]}" || fail "sources could not be prepared"

# Rename the partition so that the power switch can stand in its place
partition=$(grep -lE "^\s*module\s+fbc_enc\s*\(" $(cat "$out_dir/sources.f") | head -1)
top=$(grep -lE "^\s*module\s+fbc\s*\(" $(cat "$out_dir/sources.f") | head -1)
[ -n "$partition" ] || fail "no module fbc_enc among the sources"
[ -n "$top" ] || fail "no module fbc among the sources"
sed -E 's/^(\s*module\s+)fbc_enc(\s*\()/\1fbc_enc_core\2/' "$partition" > "$out_dir/partition_core.v"
grep -v -x -F "$partition" "$out_dir/sources.f" > "$out_dir/isolation.f"
echo "$out_dir/partition_core.v" >> "$out_dir/isolation.f"
echo "isolation: partition from $partition, VDD flops from $top"

# Start every macro with zeros, as silicon holds definite values, so that
# reads of unwritten entries are not taken for X from the partition
for model in sram/*.sv; do
  perl -pe 's/^(\s*reg\s+\[\d+:\d+\]\s+mem\s+\[0:(\d+)\];)/$1\n  initial for (int i = 0; i <= $2; i++) mem[i] = 0;/' \
    "$model" > "$out_dir/$(basename "$model")"
  grep -q "initial for" "$out_dir/$(basename "$model")" || fail "could not clear the memory of $model"
  sed -i "s|^$model\$|$out_dir/$(basename "$model")|" "$out_dir/isolation.f"
done

# List the flops outside the partition
python3 tests/isolation/vdd_flops.py "$top" "$out_dir/vdd_flops.svh" || fail "no VDD flop list"

# Compile
echo "== isolation: compile"
iverilog -g2012 -o "$out_dir/isolation.vvp" -s isolation_tb -I "$out_dir" \
  tests/isolation/isolation_tb.sv tests/isolation/power_switch.sv tests/models/check_axi_memory.sv \
  -c "$out_dir/isolation.f" > "$out_dir/compile.log" 2>&1 \
  || { grep -i error "$out_dir/compile.log" | head -20; fail "compile failed"; }

# Simulate, with a time limit so that a hang fails
echo "== isolation: simulate"
timeout 3600 stdbuf -oL vvp -n "$out_dir/isolation.vvp" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
echo "isolation: $(($(date +%s) - start)) s in all"
[ "$status" -eq 0 ] || fail "simulator exited with $status"
grep -q "^isolation: PASS$" "$log" || fail "the bench did not report PASS"
echo "PASS isolation ($kind)"
