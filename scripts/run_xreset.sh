#!/usr/bin/env bash
# X after reset
set -uo pipefail

cd "$(dirname "$0")/.."
kind=rtl
netlists=()
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist)
      kind=netlist
      if [ $# -ge 3 ] && [ "${2#-}" = "$2" ] && [ "${2#+}" = "$2" ]; then
        netlists=("$2" "$3")
        shift 2
      fi
      ;;
    +*) plusargs+=("$1") ;;
    *) echo "usage: $0 [--netlist [TOP_NETLIST PARTITION_NETLIST]] [+rst_n_cycles=N]" >&2; exit 2 ;;
  esac
  shift
done

out_dir=build/checks/xreset/$kind
log=$out_dir/sim.log
mkdir -p "$out_dir"
fail() {
  echo "xreset: $1"
  echo "FAIL xreset ($kind)"
  exit 1
}

# Gather the block's sources
echo "== xreset: sources ($kind)"
tests/models/prepare.sh "$out_dir" "$kind" "${netlists[@]}" || fail "sources could not be prepared"

# Compile
echo "== xreset: compile"
start=$(date +%s)
iverilog -g2012 -o "$out_dir/xreset.vvp" -s xreset_tb \
  tests/xreset/xreset_tb.sv tests/models/check_axi_memory.sv -c "$out_dir/sources.f" \
  > "$out_dir/compile.log" 2>&1 || { grep -i error "$out_dir/compile.log" | head -20; fail "compile failed"; }

# Simulate, with a time limit so that a hang fails
echo "== xreset: simulate"
timeout 1200 stdbuf -oL vvp -n "$out_dir/xreset.vvp" "${plusargs[@]}" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
echo "xreset: $(($(date +%s) - start)) s for compile and simulation"
[ "$status" -eq 0 ] || fail "simulator exited with $status"
grep -q "^xreset: PASS$" "$log" || fail "the bench did not report PASS"
echo "PASS xreset ($kind)"
