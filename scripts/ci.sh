#!/usr/bin/env bash
# ==============================================================
# ci.sh  Integration steps in parallel lanes, with a closing count
# ==============================================================
set -uo pipefail
cd "$(dirname "$0")/.." || exit 1

variant=ci
placed=build/pimc/$variant/results/asap7/pimc/$variant/3_3_place_gp.odb
synthesized=build/pimc/$variant/results/asap7/pimc/$variant/1_2_yosys.v
synth_db=build/pimc/$variant/results/asap7/pimc/$variant/1_synth.odb
placed_log=build/pimc/$variant/logs/asap7/pimc/$variant/3_3_place_gp.log
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.status "$logs"/*.pid

steps=(lock model solve apply ring signoff-rtl place lockstep floorplan placed signoff-early)

# Steps named in PIMC_CI_SKIP are left out of a local check. They count as
# not run, and a run with a step not run fails.
read -r -a skipped <<< "${PIMC_CI_SKIP:-}"

# Unit bench builds
export SOLVE_BUILD=$PWD/$logs/solve
export APPLY_BUILD=$PWD/$logs/apply
export RING_BUILD=$PWD/$logs/ring

# Each step runs under its time limit with its output in its own log, and
# leaves its result in NAME.status for the count. A sign-off run passes on
# exit 0 with a last line of PASS, PARTIAL or OPEN.
step() {
  local name=$1
  local limit=$2
  shift 2
  local log=$logs/$name.log
  if [[ " ${skipped[*]} " == *" $name "* ]]; then
    echo "ci: $name skipped"
    return
  fi

  local start=$SECONDS
  echo "ci: $name started"
  timeout --kill-after=60 "${limit}m" "$@" > "$log" 2>&1 &
  echo $! > "$logs/$name.pid"
  wait $!
  local status=$?
  rm -f "$logs/$name.pid"

  local verdict
  if [[ $status -eq 0 && $name == signoff-* ]]; then
    verdict=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
    if ! [[ $verdict =~ ^SIGNOFF\ (PASS|PARTIAL|OPEN) ]]; then
      echo "ci: $name last line: $verdict"
      status=1
    fi
  fi

  local seconds=$((SECONDS - start))
  if [[ $status -eq 0 ]]; then
    echo "passed $seconds" > "$logs/$name.status"
    echo "ci: $name passed in $seconds s"
    if [[ $name == signoff-* ]]; then
      grep -E '^(PASS|FAIL|OPEN|N/A) ' "$log" | sed "s/^/ci:   /"
    fi
  else
    echo "failed $seconds" > "$logs/$name.status"
    if [[ $status -eq 124 ]]; then
      echo "ci: $name FAILED, time limit of $limit min reached, log $log"
    else
      echo "ci: $name FAILED after $seconds s (exit $status), log $log"
    fi
  fi
}

# ==============================================================
# Lanes
# ==============================================================

# Flow through global placement. The checks read only the placed
# database, so they start beside the placed timing report. The flow moves
# the global placement log into place when that step ends, after the
# database is written.
layout() {
  step place         90 make --no-print-directory place VARIANT="$variant" &
  local place_job=$!

  # The lockstep run of the RTL against the synthesized netlist starts
  # once synthesis has written its database, after the netlist
  while [[ ! -f $synth_db ]] && kill -0 "$place_job" 2> /dev/null; do
    sleep 5
  done
  step lockstep      30 bash tests/lockstep/run.sh "$synthesized" &

  while [[ ! -f $placed_log ]] && kill -0 "$place_job" 2> /dev/null; do
    sleep 5
  done

  step floorplan     10 make --no-print-directory check-floorplan VARIANT="$variant" &
  step placed        15 make --no-print-directory check-placed VARIANT="$variant" &
  step signoff-early 30 signoff run signoff/pimc.toml -j 4 --out "$logs/signoff_early" \
                        --early "$placed" &
  wait
}

# Global placement runs 8 threads on the 15 cores, so the sign-off of the
# RTL gets 6. It ends during synthesis or the floorplan.
rtl() {
  step signoff-rtl 60 signoff run signoff/pimc.toml -j 6 --out "$logs/signoff_rtl" \
                      --only lock,design,bench,coverage,mutants
}

# Lock, model tests and unit benches
units() {
  step lock   5 signoff lock
  step model 10 python3 -m pytest -q model
  step solve 20 bash tests/solve/run.sh
  step apply 20 bash tests/apply/run.sh
  step ring  20 bash tests/ring/run.sh
}

# Every step runs under timeout in a process group of its own, so a
# stopped CI stops the lanes and then each running step
lanes=()
stop() {
  kill "${lanes[@]}" 2> /dev/null
  local pid_file
  for pid_file in "$logs"/*.pid; do
    [[ -f $pid_file ]] && kill "$(< "$pid_file")" 2> /dev/null
  done
}
trap 'stop; exit 130' INT TERM

# The variant is cleaned first, so that no placed database or log of an
# earlier run starts the checks
if ! make --no-print-directory clean VARIANT="$variant" > "$logs/clean.log" 2>&1; then
  echo "ci: cleaning variant $variant failed"
  cat "$logs/clean.log"
  exit 1
fi

start=$SECONDS
layout &
lanes+=($!)
rtl &
lanes+=($!)
units &
lanes+=($!)
wait

# ==============================================================
# Count
# ==============================================================

passed=0
failed=0
missed=()
absent=()
echo "ci: ---- steps after $((SECONDS - start)) s"
for name in "${steps[@]}"; do
  result="not run"
  seconds=""
  if [[ -f $logs/$name.status ]]; then
    read -r result seconds < "$logs/$name.status"
  fi
  printf 'ci: %-14s %-8s %6s\n' "$name" "$result" "${seconds:+$seconds s}"
  case $result in
    passed) passed=$((passed + 1)) ;;
    failed) failed=$((failed + 1)); missed+=("$name") ;;
    *)      absent+=("$name") ;;
  esac
done

for name in "${missed[@]}"; do
  echo "ci: ---- last lines of $logs/$name.log"
  tail -n 40 "$logs/$name.log"
done

if [[ $failed -gt 0 ]]; then
  echo "ci: failed steps: ${missed[*]}"
fi
if [[ ${#absent[@]} -gt 0 ]]; then
  echo "ci: steps not run: ${absent[*]}"
  echo "ci: $passed passed, $failed failed, ${#absent[@]} not run"
else
  echo "ci: $passed passed, $failed failed"
fi
if [[ $failed -gt 0 || ${#absent[@]} -gt 0 ]]; then
  echo "ci: FAIL"
  exit 1
fi
echo "ci: PASS"
