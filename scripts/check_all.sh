#!/bin/bash
# Runs every check of `make check` and counts the results.
#
# A step that fails is still a failure unless signoff/pending lists its key (a row whose
# key has no colon names one of the project's own checks). A listed miss is printed as
# such and does not fail the run; an unlisted one does. The sign-off command reads the
# rows with colons itself and ends OPEN when all that fails is listed. The clock report's
# skew is listed with its figure, and a worse skew fails.
#
# The steps that need only the RTL or the synthesized netlist (the model, sign-off's
# function checks, the proof of synthesis) run beside the layout flow, which takes
# eight threads; the layout checks follow the flow. CI thus stays near 30 minutes.

cd "$(dirname "$0")/.."

log_dir=build/check
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

listed_in_pending() {
    grep -qE "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# Runs one step and leaves its verdict in $log_dir/KEY.result.
step() {
    local key=$1
    shift
    local start=$(date +%s)
    local verdict
    if "$@" > "$log_dir/$key.log" 2>&1; then
        verdict=pass
    elif listed_in_pending "$key"; then
        verdict=listed
    else
        verdict=FAIL
    fi
    echo "$verdict $(( $(date +%s) - start ))" > "$log_dir/$key.result"
}

# the RTL and netlist steps, one after the other, beside the flow
make synth > "$log_dir/synth.log" 2>&1
{
    step model python3 model/test_model.py
    step close-status make close-status-test
    step listed-figures make listed-figures-test
    step function signoff run signoff/hamadan_fde.toml --only lock,design,bench,mutants,coverage \
        --out build/signoff_function
    step equivalence-synth make equivalence-synth
} &
beside=$!

# The layout checks judge the routed design before the 120 MHz closure rounds, whose
# sign-off runs would double CI's time. Sign-off's slack check reads the same timing
# sessions as its electrical check and adds seconds, and the clock report reads the SPEF
# that sign-off extracted there. Sign-off's routing check routes nine tiles of the die
# again one after the other (about 1,070 s of a clean run of make check) and is left to
# `make signoff`; the flow itself stops on any violation or open net that the router or
# the wiring check counts.
routed_spef=build/signoff_layout/parasitics/slow_1p08V_125C.spef

step layout make gds
step floorplan make check-floorplan check-floorplan-damaged
step route-reports make route-report-damaged wiring-report-damaged
step early make early
step signoff-layout signoff run signoff/hamadan_fde.toml -D layout=build/finish \
    --only placement,macros,grid,antenna,electrical,sdc,constrained,exceptions,slack \
    --out build/signoff_layout
step scan-shift make scan-shift scan-shift-broken
step xcheck make xcheck-rtl xcheck-netlist xcheck-broken
step clock-report make -k clock-report clock-report-tight clock-report-spef-broken CHECK_SPEF=$routed_spef
step equivalence-layout make equivalence-layout equivalence-layout-broken EQ_BUDGET_S=1200 EQ_THREADS=8
wait $beside

passed=0
failed=0
listed=0
for key in model close-status listed-figures function equivalence-synth layout floorplan route-reports \
           early signoff-layout scan-shift xcheck clock-report equivalence-layout; do
    if [ ! -f "$log_dir/$key.result" ]; then
        echo "FAIL    $key (no result)"
        failed=$((failed + 1))
        continue
    fi
    read -r verdict seconds < "$log_dir/$key.result"
    case $verdict in
    pass)
        echo "pass    $key ($seconds s)"
        passed=$((passed + 1)) ;;
    listed)
        echo "listed  $key ($seconds s, see $log_dir/$key.log and signoff/pending)"
        listed=$((listed + 1)) ;;
    *)
        echo "FAIL    $key ($seconds s, see $log_dir/$key.log)"
        tail -15 "$log_dir/$key.log"
        failed=$((failed + 1)) ;;
    esac
done

echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
