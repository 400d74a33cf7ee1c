#!/usr/bin/env bash
# =============================================================================
# ci.sh                      Landing checks of both revisions
# =============================================================================

# Each step passes, or fails with a key that signoff/pending lists as an
# open item; any other failure fails the run.

set -u
cd "$(dirname "$0")/.."

OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
listed=0

listed_key() {
  awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' signoff/pending
}

step() {
  local key=$1
  shift
  local log="$OUT/${key//[:\/]/_}.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    printf '%-44s pass    %5d s\n' "$key" $((SECONDS - start))
    passed=$((passed + 1))
  elif listed_key "$key"; then
    printf '%-44s open    %5d s   listed in signoff/pending\n' "$key" $((SECONDS - start))
    tail -3 "$log" | sed 's/^/    /'
    listed=$((listed + 1))
  else
    printf '%-44s FAIL    %5d s   see %s\n' "$key" $((SECONDS - start)) "$log"
    tail -15 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# Output and exit status of a step that ran in the background
background_result() {
  cat "$1"
  test "$(cat "$2" 2>/dev/null)" = 0
}

# A sign-off run whose verdict is PARTIAL or OPEN exits 0, and FAIL exits 1
signoff_step() {
  local key=$1
  shift
  step "$key" signoff run "$@"
}

# Worst setup and hold of a saved stage, in both modes at both corners,
# each judged alone, so that signoff/pending lists a miss by its check, mode
# and corner as the sign-off command does. Arguments: revision, stage, and
# the name of the stage in the step keys.
slack_steps() {
  local figures=build/posadas_$1/reports/slack_$2/figures.txt
  local check mode corner
  step "slack_$1_$3" make REV=$1 stage-slack STAGE=$2
  for check in setup hold; do
    for mode in func shift; do
      for corner in ss_100C_1v60 ff_n40C_1v95; do
        step "slack_$1_$3:$check/$mode/$corner" tclsh scripts/slack_judge.tcl "$figures" $check $mode $corner
      done
    done
  done
  sed 's/^/    /' "$figures" 2>/dev/null
}

# Lock, design, bench, mutants and, since the RTL freeze, coverage, beside
# the layout steps. The sign-off run's own verdict line is kept and judged
# once the layout steps are done.
(
  signoff run signoff/posadas_a.toml --only lock,design,bench,mutants,coverage --out "$OUT/so_a_function" \
    > "$OUT/so_a_function.log" 2>&1
  echo $? > "$OUT/so_a_function.status"
) &
function_job=$!

# The GDS antenna measurement on three drawn gates, two of them over the
# ratio on met2
step gds_antenna_case  make gds-antenna-case

# Revision A through global routing
step flow_a_place      make REV=a place
signoff_step signoff_a_early signoff/posadas_a.toml --early build/posadas_a/placed.def --out "$OUT/so_a_early"
step floorplan_a       python3 scripts/check_floorplan.py build/posadas_a/placed.def --revision a \
                         --config flow/config.mk --netlist build/posadas_a/synth.v
step flow_a_grt        make REV=a grt
slack_steps a 4_cts cts

# Revision A through detailed routing and the final netlist against the
# RTL. The router stops after three passes and the routing ECO is left out,
# to keep CI under an hour, so its count of violations is higher than that
# of make signoff. The router's own report gives the violations and
# open nets that it left.
LAYOUT_A=build/posadas_a
step flow_a_final      make REV=a final ROUTE_ECO_PASSES=0 DETAILED_ROUTE_END_ITERATION=3
step flow_a_route      python3 scripts/route_violations.py \
                         $LAYOUT_A/reports/sky130hd/posadas/base/5_route_drc.rpt \
                         $LAYOUT_A/logs/sky130hd/posadas/base/5_2_route.log
slack_steps a 6_final route
step equivalence_a     make REV=a equivalence

# Antenna ratios on revision A's GDS, beside revision B's layout, on three
# workers; judged once revision B is done
(
  make REV=a gds-antenna GDS_ANTENNA_JOBS=3 > "$OUT/gds_antenna_a.run.log" 2>&1
  echo $? > "$OUT/gds_antenna_a.status"
) &
antenna_job=$!

# Revision B from revision A's final netlist and placed pins
step flow_b_place      make REV=b place ROUTE_ECO_PASSES=0 DETAILED_ROUTE_END_ITERATION=3
signoff_step signoff_b_early signoff/posadas_b.toml --early build/posadas_b/placed.def --out "$OUT/so_b_early"
step pins_b            python3 scripts/compare_pins.py build/posadas_a/placed.def build/posadas_b/placed.def
step flow_b_grt        make REV=b grt ROUTE_ECO_PASSES=0 DETAILED_ROUTE_END_ITERATION=3
slack_steps b 4_cts cts

# Revision B through detailed routing, with the same router passes as A
LAYOUT_B=build/posadas_b
step flow_b_final      make REV=b final ROUTE_ECO_PASSES=0 DETAILED_ROUTE_END_ITERATION=3
step flow_b_route      python3 scripts/route_violations.py \
                         $LAYOUT_B/reports/sky130hd/posadas/base/5_route_drc.rpt \
                         $LAYOUT_B/logs/sky130hd/posadas/base/5_2_route.log
slack_steps b 6_final route
step equivalence_b     make REV=b equivalence

# The GDS antenna measurement of revision A, started after its layout
wait "$antenna_job"
step gds_antenna_a     background_result "$OUT/gds_antenna_a.run.log" "$OUT/gds_antenna_a.status"

# Function checks started first
wait "$function_job"
step signoff_a_function test "$(cat "$OUT/so_a_function.status" 2>/dev/null)" = 0
tail -8 "$OUT/so_a_function.log" | sed 's/^/    /'

printf '%d open items listed in signoff/pending\n' "$listed"
printf '%d passed, %d failed\n' "$passed" "$failed"
[ "$failed" -eq 0 ]
