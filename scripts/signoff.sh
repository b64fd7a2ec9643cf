#!/usr/bin/env bash
# ==============================================================
# signoff.sh  Build to GDS, own checks, then the sign-off run
# ==============================================================
#
# usage: scripts/signoff.sh [VARIANT]
#        RECORD=1 scripts/signoff.sh [VARIANT] writes the run's figures to
#        runs/signoff.csv (signoff run --record)
#
# VARIANT is eco unless given: the released database, built as variant
# base from synthesis to GDS and then the timing ECO on its routed
# database (make eco-views). Any other variant is the flow alone.
#
# Builds the variant from synthesis to GDS and the hand-off views, runs
# each of the project's own checks on the result, and then 'signoff run'
# with every group in both modes. Every step runs even when an earlier
# check fails; the count of failed steps closes the run, and the exit
# status is 1 if any step failed. A step that cannot run fails.
set -uo pipefail
cd "$(dirname "$0")/.."

variant=${1:-eco}
results=build/pimc/$variant/results/asap7/pimc/$variant
views=build/pimc/$variant/views
logs=build/pimc/$variant/own
mkdir -p "$logs"

passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff.sh: ---- $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff.sh: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "signoff.sh: $name FAILED after $((SECONDS - start)) s"
  fi
  tail -n 3 "$logs/$name.log"
}

# ==============================================================
# Build
# ==============================================================

if [[ $variant == eco ]]; then
  build=(eco-views VARIANT=eco ECO_FROM=base)
else
  build=(views VARIANT="$variant")
fi
if ! make --no-print-directory "${build[@]}" > "$logs/build.log" 2>&1; then
  tail -n 40 "$logs/build.log"
  echo "signoff.sh: the build of $variant stopped; see $logs/build.log"
  failed=$((failed + 1))
  missed+=("build")
fi
tail -n 5 "$logs/build.log"

# ==============================================================
# Sign-off, every group in both modes
# ==============================================================

# The sign-off runs beside the own checks, which read the same results.
# Exit 0 only for SIGNOFF PASS or OPEN (every failure on the pending list)
record=()
if [[ ${RECORD:-0} == 1 ]]; then
  record=(--record)
fi
signoff_start=$SECONDS
echo "signoff.sh: ---- signoff (in the background)"
signoff run signoff/pimc.toml -j 8 -D variant="$variant" "${record[@]}" > "$logs/signoff.log" 2>&1 &
signoff_pid=$!

# ==============================================================
# Own checks
# ==============================================================

final=$results/6_final.odb
spef=$results/6_final.spef

step floorplan   make --no-print-directory check-floorplan VARIANT="$variant"
step routed      python3 scripts/check_routed.py --database "$final" --lef "$views/pimc.lef" \
                   --placed "$results/3_3_place_gp.odb"
reports=build/pimc/$variant/reports/asap7/pimc/$variant
step fanout      python3 scripts/check_fanout.py "$final" --report "$reports/fanout_report.rpt"
step slvt        python3 scripts/check_slvt.py "$final"
step stages      python3 scripts/stage_report.py "$final" --spef "$spef" --propagated \
                   --require-spef --report "$reports/stage_report_routed.rpt"
step clocks      make --no-print-directory clock-report VARIANT="$variant" CLOCK_DB=6_final.odb \
                   PIMC_CLOCK_SPEF="$PWD/$spef"
step scan        python3 tests/scan/run.py --database "$final"
step xprop       bash tests/xprop/run.sh "$results/1_2_yosys.v"
# The same four-state run on the final netlist, where scan_out is driven by
# the last register of each chain rather than tied low as in the RTL
step xprop_final bash tests/xprop/run.sh "$results/6_final.v"
step lockstep    env LOCKSTEP_BUILD="$PWD/build/pimc/$variant/lockstep" \
                   bash tests/lockstep/run.sh "$results/6_final.v"
step lockstep2   env LOCKSTEP_BUILD="$PWD/build/pimc/$variant/lockstep_seed2" \
                   bash tests/lockstep/run.sh --seed 2 "$results/6_final.v"
step views       make --no-print-directory view-compare VARIANT="$variant"
step parasitics  make --no-print-directory rc-check VARIANT="$variant"

# The hand-off carries the routed stage and fanout reports
step handoff     cp "$reports/stage_report_routed.rpt" "$reports/fanout_report.rpt" "$views/"

# ==============================================================
# Sign-off result
# ==============================================================

if wait $signoff_pid; then
  passed=$((passed + 1))
  echo "signoff.sh: signoff passed in $((SECONDS - signoff_start)) s"
else
  failed=$((failed + 1))
  missed+=("signoff")
  echo "signoff.sh: signoff FAILED after $((SECONDS - signoff_start)) s"
fi
tail -n 3 "$logs/signoff.log"
verdict=$(grep -E '^SIGNOFF ' "$logs/signoff.log" | tail -n 1)
echo "signoff.sh: sign-off verdict: ${verdict:-none}"

if [[ $failed -gt 0 ]]; then
  echo "signoff.sh: failed steps: ${missed[*]}"
fi
echo "signoff.sh: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
