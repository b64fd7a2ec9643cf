#!/usr/bin/env bash
# ============================================================
# run_bench.sh  Build the testbench with Verilator and run each test
# ============================================================
# usage: tests/run_bench.sh [test ...]     (default: every test)
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-$PWD/build/tests/bench}
tests=(workload reset_core reset_ring descriptors gated_symbol0 late_symbol12
       overrun load_limits order reset_in_symbol0 solve_end
       reset_in_mask)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# Sources
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))')
  mapfile -t bench < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["files"]))')
else
  rtl=(rtl/*.sv)
  bench=(tb/pimc_tb_pkg.sv tb/pimc_tb.sv)
fi
models=()
for model in tb/models/*.v; do
  case " ${rtl[*]} ${bench[*]} " in
    *" $model "*) ;;
    *) models+=("$model") ;;
  esac
done

# The clock-gate cell of the kit needs a model in a plain RTL build; this
# one gates with a latch that is open while the clock is low
mkdir -p "$build"
if grep -qs ICGx1_ASAP7_75t_R "${rtl[@]}" && ! grep -qs "module ICGx1_ASAP7_75t_R" "${rtl[@]}" "${models[@]}"; then
  cat > "$build/clock_gate_cell.v" <<'CELL'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
  reg    enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL
  models+=("$build/clock_gate_cell.v")
fi

# Build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module pimc_tb --Mdir "$build/obj" -o Vpimc_tb \
  "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "build failed"
  exit 1
}

# Runs
failed=0
start=$(date +%s.%N)
for test in "${tests[@]}"; do
  t0=$(date +%s.%N)
  "$build/obj/Vpimc_tb" "+test=$test" +period_ns=0.941 > "$build/$test.log" 2>&1 || true
  t1=$(date +%s.%N)
  # the simulator's own closing report follows the bench's last line
  last=$(grep -v '^- ' "$build/$test.log" | tail -n 1)
  printf '%-18s %6.1f s  %s\n' "$test" "$(echo "$t1 - $t0" | bc)" "$last"
  grep -h '^FIGURE' "$build/$test.log" || true
  if [ "$last" != "BENCH PASS" ]; then
    failed=1
    grep -m 12 'CHECK FAILED' "$build/$test.log" || true
  fi
done
stop=$(date +%s.%N)
printf 'all runs %6.1f s\n' "$(echo "$stop - $start" | bc)"
exit $failed
