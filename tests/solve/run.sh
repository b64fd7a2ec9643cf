#!/usr/bin/env bash
# ============================================================
# run.sh  Solve unit testbench at every lane count
# ============================================================
set -uo pipefail
cd "$(dirname "$0")/../.."
build=${SOLVE_BUILD:-$PWD/build/tests/solve}
read -r -a lanes <<< "${SOLVE_LANES:-1 2 3 4}"
mkdir -p "$build"

# Solve bound
# The solve starts 12 cycles after the last symbol-12 element is at the
# in_ ports (s1, ingress s2 to s5, accumulation s6 to s8, events s9 to
# s12). The next slot's first element switches banks in s1, one cycle
# after the ports, also when done comes in that cycle. A slot 30,000
# cycles later thus gets the new weights if start to done takes at most
# 29,989 cycles. SOLVE_BOUND is set only to see the check fail.
slot_gap=30000
latency=12
bound=${SOLVE_BOUND:-$((slot_gap + 1 - latency))}
if ! [[ $bound =~ ^[0-9]+$ ]]; then
  echo "SOLVE FAIL bound '$bound' is not a cycle count"
  exit 1
fi

# Cases
# The bench reads the committed cases, so they must match the model.
python3 tests/solve/generate_cases.py "$build/cases" || {
  echo "SOLVE FAIL case generation"
  exit 1
}
for name in accumulator weights settings; do
  if ! cmp -s "$build/cases/$name.hex" "tests/cases/solve/$name.hex"; then
    echo "SOLVE FAIL tests/cases/solve/$name.hex differs from the model's." \
         "Run tests/solve/generate_cases.py to renew it."
    exit 1
  fi
done

# Builds, two at a time
build_bench() {
  local count=$1
  local folder=$build/lanes$count
  rm -rf "$folder"
  mkdir -p "$folder"
  verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -GSOLVE_LANES="$count" \
    --top-module solve_tb -Mdir "$folder/obj" -o solve_tb \
    rtl/pimc_solve_csa.sv rtl/pimc_solve_booth.sv rtl/pimc_solve_cmac.sv \
    rtl/pimc_recip.sv rtl/pimc_ldl.sv rtl/pimc_backsub.sv rtl/pimc_solve_pack.sv \
    rtl/pimc_solve_ctrl.sv tests/solve/solve_tb.sv > "$folder/build.log" 2>&1
}

declare -A built
for ((first = 0; first < ${#lanes[@]}; first += 2)); do
  declare -A jobs=()
  for count in "${lanes[@]:first:2}"; do
    build_bench "$count" &
    jobs[$count]=$!
  done
  for count in "${!jobs[@]}"; do
    if wait "${jobs[$count]}"; then
      built[$count]=1
    else
      built[$count]=0
    fi
  done
  unset jobs
done

# Runs
failures=()
printf '%-6s %-8s %-8s %-8s %s\n' lanes solve granted bound result
for count in "${lanes[@]}"; do
  folder=$build/lanes$count
  if [ "${built[$count]}" != 1 ]; then
    tail -n 20 "$folder/build.log"
    printf '%-6s %-8s %-8s %-8s %s\n' "$count" - - "$bound" "build failed"
    failures+=("$count lanes: build failed, see $folder/build.log")
    continue
  fi

  timeout 600 "$folder/obj/solve_tb" > "$folder/run.log" 2>&1
  status=$?
  solve=$(awk '$1 == "FIGURE" && $2 == "solve_cycles" {print $3}' "$folder/run.log")
  granted=$(awk '$1 == "FIGURE" && $2 == "solve_cycles_granted" {print $3}' "$folder/run.log")

  first_failure=$(grep -m 1 "BENCH FAIL" "$folder/run.log")
  result=pass
  if [ $status -ne 0 ] || [ -n "$first_failure" ] || ! grep -qx "BENCH PASS" "$folder/run.log"; then
    result="bench failed (exit $status)"
    failures+=("$count lanes: ${first_failure:-no BENCH PASS line}")
  elif ! [[ $solve =~ ^[0-9]+$ && $granted =~ ^[0-9]+$ ]]; then
    result="no solve figures"
  elif [ "$solve" -gt "$bound" ] || [ "$granted" -gt "$bound" ]; then
    result="over the bound"
  fi
  printf '%-6s %-8s %-8s %-8s %s\n' "$count" "${solve:--}" "${granted:--}" "$bound" "$result"
  if [ "$result" != pass ]; then
    failures+=("$count lanes: $result, see $folder/run.log")
  fi
done

if [ ${#failures[@]} -gt 0 ]; then
  for failure in "${failures[@]}"; do
    echo "SOLVE FAIL $failure"
  done
  exit 1
fi
echo "SOLVE PASS ${#lanes[@]} lane counts within $bound cycles"
