#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

export THREADS=8
log=build/ci
rm -rf "$log"
mkdir -p "$log"

# STEPS
# Each step runs in the background with its log in build/ci. A step whose input failed is
# counted as failed, not skipped.
passed=0
failed=0
declare -A process result

launch() {
    local name=$1
    shift
    ( start=$SECONDS; "$@" > "$log/$name.log" 2>&1; echo "$? $((SECONDS - start))" > "$log/$name.status" ) &
    process[$name]=$!
}

finish() {
    local name=$1
    wait "${process[$name]}"
    local status seconds
    read -r status seconds < "$log/$name.status"
    if [ "$status" = 0 ]; then
        result[$name]=pass
        passed=$((passed + 1))
        echo "PASS $name ($seconds s)"
    else
        result[$name]=fail
        failed=$((failed + 1))
        echo "FAIL $name ($seconds s), last lines of $log/$name.log:"
        tail -n 20 "$log/$name.log" | sed 's/^/    /'
    fi
}

refuse() {
    result[$1]=fail
    failed=$((failed + 1))
    echo "FAIL $1, not run because $2 failed"
}

# The benches of release 1.0, of the lag-search ECO, of the 1.2 GHz grade and of the lag-fit
# ECO on the grade run beside the flows, so they share the cores.
launch bench make signoff-bench SIGNOFF_JOBS=4
launch eco_bench make eco-signoff-bench SIGNOFF_JOBS=4
launch grade_bench make grade-signoff-bench SIGNOFF_JOBS=4
launch fit_eco_bench make fit-eco-signoff-bench SIGNOFF_JOBS=4
launch reset_pulses make reset-pulses
launch fb_start make fb-start

launch synthesis make synth
finish synthesis

if [ "${result[synthesis]}" = pass ]; then
    launch placement make place
    finish placement
else
    refuse placement synthesis
fi

if [ "${result[placement]}" = pass ]; then
    launch equivalence make eq-placed
    launch early make signoff-early SIGNOFF_JOBS=4
    launch floorplan make layout-check
    finish equivalence
    finish early
    finish floorplan
else
    refuse equivalence placement
    refuse early placement
    refuse floorplan placement
fi

# THE 1.2 GHZ GRADE
# Its synthesis and placement, then the equivalence proof, the early sign-off and the floorplan
# check on its placed database. The FIFO fill simulation starts once the grade's sources stand.
launch grade_placement make grade-place
finish grade_placement
launch grade_fifo_fill make grade-fifo-fill

if [ "${result[grade_placement]}" = pass ]; then
    launch grade_equivalence make grade-eq
    launch grade_early make grade-early SIGNOFF_JOBS=4
    launch grade_floorplan make grade-layout-check
    finish grade_equivalence
    finish grade_early
    finish grade_floorplan
else
    refuse grade_equivalence grade_placement
    refuse grade_early grade_placement
    refuse grade_floorplan grade_placement
fi

finish grade_fifo_fill
finish bench
finish eco_bench
finish grade_bench
finish fit_eco_bench
finish reset_pulses
finish fb_start

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
