# Step helpers of the CI and release scripts: a step's output goes to LOG_ROOT/NAME.log,
# and the counts and failed steps add up for the summary. Messages begin with STEP_PREFIX.

STEP_PREFIX="${STEP_PREFIX:-ci}"
passed=0
failed=0
failed_steps=()

# Count a finished step from its exit code
account() {
    local name="$1" rc="$2" seconds="$3"
    if [ "$rc" = 0 ]; then
        passed=$((passed + 1))
        echo "$STEP_PREFIX: $name passed ($seconds s)"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "$STEP_PREFIX: $name FAILED ($seconds s), last lines of $LOG_ROOT/$name.log:"
        tail -15 "$LOG_ROOT/$name.log" | sed 's/^/    /'
    fi
}

# Run one named step in the foreground
step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "$STEP_PREFIX: $name"
    "$@" > "$LOG_ROOT/$name.log" 2>&1
    account "$name" $? $((SECONDS - start))
}

# Run one named step and keep its exit code and time for collect
record() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "$STEP_PREFIX: $name started"
    "$@" > "$LOG_ROOT/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$LOG_ROOT/$name.rc"
}

# Start a step in the background; collect it after wait
background() {
    record "$@" &
}

collect() {
    local name="$1"
    if [ -f "$LOG_ROOT/$name.rc" ]; then
        account "$name" $(cat "$LOG_ROOT/$name.rc")
    else
        account "$name" 1 0
    fi
}

# Fail a step that cannot run because an earlier one failed
blocked() {
    failed=$((failed + 1))
    failed_steps+=("$1")
    echo "$STEP_PREFIX: $1 FAILED, not run: $2"
}

# Hold one routed level to the flow's bars, its floorplan, constraints and the project's own
# checks. STEP_RUN=record runs them for a lane in the background, to be collected later in
# the order that level_check_names gives.
level_check_names() {
    local level="$1" rev="$2"
    local name="$level-$rev"
    echo "stage-report-$name floorplan-check-$name"
    if [ "$rev" = final ] && [ "$level" != siwa_pvf ]; then
        echo "routed-utilization-$name"
    fi
    echo "constraints-$name fourstate-$name scanshift-$name equivalence-$name"
}

level_checks() {
    local level="$1" rev="$2"
    local name="$level-$rev"
    local run="${STEP_RUN:-step}"
    $run "stage-report-$name" python3 scripts/check_stage_report.py "build/$name/reports/6_final.rpt" "$name" signoff/pending
    $run "floorplan-check-$name" make check LEVEL=$level REV=$rev
    if [ "$rev" = final ] && [ "$level" != siwa_pvf ]; then
        $run "routed-utilization-$name" make check_routed LEVEL=$level REV=$rev
    fi
    $run "constraints-$name" make constraints LEVEL=$level REV=$rev
    $run "fourstate-$name" make fourstate LEVEL=$level REV=$rev
    $run "scanshift-$name" make scanshift LEVEL=$level REV=$rev
    $run "equivalence-$name" make equivalence LEVEL=$level REV=$rev
}

# Write the partitions' netlists and the cell models, which several levels' checks read,
# once before the check lanes start. Only these jobs are waited for, since other lanes may
# be running.
shared_inputs() {
    local rev level
    local jobs=()
    for rev in $REVISIONS; do
        for level in $PARTITIONS; do
            if [ -f "build/$level-$rev/6_final.odb" ]; then
                background "netlist-$level-$rev" make netlist LEVEL=$level REV=$rev
                jobs+=($!)
            fi
        done
    done
    background cell-models make cell_models
    jobs+=($!)
    wait "${jobs[@]}"
    for rev in $REVISIONS; do
        for level in $PARTITIONS; do
            if [ -f "build/$level-$rev/6_final.odb" ]; then
                collect "netlist-$level-$rev"
            fi
        done
    done
    collect cell-models
}

# Print the summary and fail when a step failed
summary() {
    echo "$1: failed steps: ${failed_steps[*]:-none}"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
