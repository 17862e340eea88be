#!/bin/bash
# Runs every check of `make check` and counts the results.
#
# A step that fails is still a failure unless signoff/pending lists its key (a row whose
# key has no colon names one of the project's own checks). A listed miss is printed as
# such and does not fail the run; an unlisted one does. The sign-off command reads the
# rows with colons itself and ends OPEN when all that fails is listed.

cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0
log_dir=build/check
mkdir -p "$log_dir"

listed_in_pending() {
    grep -qE "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
    local key=$1
    shift
    local start=$(date +%s)
    if "$@" > "$log_dir/$key.log" 2>&1; then
        echo "pass    $key ($(( $(date +%s) - start )) s)"
        passed=$((passed + 1))
    elif listed_in_pending "$key"; then
        echo "listed  $key ($(( $(date +%s) - start )) s, see $log_dir/$key.log and signoff/pending)"
        listed=$((listed + 1))
    else
        echo "FAIL    $key ($(( $(date +%s) - start )) s, see $log_dir/$key.log)"
        tail -15 "$log_dir/$key.log"
        failed=$((failed + 1))
    fi
}

step model python3 model/test_model.py
step function signoff run signoff/hamadan_fde.toml --only lock,design,bench,mutants --out build/signoff_function
step layout make gds
step floorplan make check-floorplan check-floorplan-damaged
step early make early
step signoff-layout signoff run signoff/hamadan_fde.toml \
    --only placement,macros,grid,routing,antenna,slack,electrical,sdc,constrained,exceptions \
    --out build/signoff_layout
step scan-shift make scan-shift scan-shift-broken
step xcheck make xcheck-rtl xcheck-netlist xcheck-broken
step clock-report make clock-report clock-report-tight
step eqcheck-synth make eqcheck-synth
step eqcheck-layout make eqcheck-layout eqcheck-layout-broken EQ_BUDGET_S=1200 EQ_THREADS=8

echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
