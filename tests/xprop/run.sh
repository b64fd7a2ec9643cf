#!/usr/bin/env bash
# ============================================================
# run.sh  Four-state reset simulation of a gate netlist
#         (the synthesized netlist unless one is given)
# ============================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

# Icarus does not take the RTL's struct constants with member names
# and unpacked array parameters (pimc_ldl.sv), so the synthesized
# netlist is simulated on the kit's cell models instead
netlist=${1:-}
if [[ -z $netlist ]]; then
  for variant in run2 base; do
    candidate=build/pimc/$variant/results/asap7/pimc/$variant/1_2_yosys.v
    if [[ -f $candidate ]]; then
      netlist=$candidate
      break
    fi
  done
fi
if [[ -z $netlist || ! -f $netlist ]]; then
  echo "xprop: FAIL (no synthesized netlist ${netlist})"
  exit 1
fi
echo "netlist $netlist"

build=${XPROP_BUILD:-$(mktemp -d /tmp/pimc_xprop.XXXXXX)}
mkdir -p "$build"

files=$(python3 scripts/kit_netlist.py "$netlist" "$build") || {
  echo "xprop: FAIL (netlist copy on kit models)"
  exit 1
}

# The kit's sequential models carry edge-sensitive ifnone paths, which
# Icarus reports as unsupported and ignores
if ! iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb tests/xprop/xprop_tb.sv $files tb/models/*.v \
     > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/compile.log" | head -20
  echo "xprop: FAIL (iverilog could not compile the netlist)"
  exit 1
fi

timeout 900 vvp -n "$build/xprop.vvp" > "$build/run.log" 2>&1
status=$?
grep -v '\$finish called' "$build/run.log"
last=$(grep -v '^[[:space:]]*$' "$build/run.log" | grep -v '\$finish called' | tail -n 1)
if [[ $status -ne 0 || $last != "xprop: PASS" ]]; then
  [[ $last == "xprop: FAIL" ]] || echo "xprop: FAIL (simulation exit $status)"
  exit 1
fi
