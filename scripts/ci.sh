#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

# CI's own thread count for each layout and sign-off run. THREADS is set here and not
# read, because make ci exports the Makefile's THREADS (8), which would give the four
# side-by-side partition layouts 32 threads on a 15-core machine.
CI_THREADS="${CI_THREADS:-3}"
export THREADS="$CI_THREADS"
PARTITIONS="sector_acc vertex_ranker"
LEVELS="sector_acc vertex_ranker siwa_pvf"
REVISIONS="base final"
LOG_ROOT=build/ci
mkdir -p "$LOG_ROOT"

source scripts/steps.sh

# A sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL only
signoff_partial() {
    local out="$1"
    shift
    signoff run "$@" --out "$out" -j "$CI_THREADS" | tee /dev/stderr | tail -1 | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

rm -f "$LOG_ROOT"/*.rc

# Lock and reference model
step lock signoff lock
step model-selftest python3 -m pytest -q tests/test_model.py
step cases-match-generator python3 tests/gen_cases.py --check

# Bench, mutants and coverage of one level, one after another
function_checks() {
    local level="$1"
    for rev in $REVISIONS; do
        record "bench-$level-$rev" signoff_partial "$LOG_ROOT/signoff/$level-$rev" \
            "signoff/$level.toml" -D "revision=$rev" --only lock,design,bench
    done
    record "mutants-$level" signoff_partial "$LOG_ROOT/signoff/$level-mutants" \
        "signoff/$level.toml" --only mutants
    record "coverage-$level" signoff_partial "$LOG_ROOT/signoff/$level-coverage" \
        "signoff/$level.toml" --only coverage
}

# Partitions through routing, all four side by side
partition_jobs=()
for rev in $REVISIONS; do
    for level in $PARTITIONS; do
        background "flow-$level-$rev" make finish LEVEL=$level REV=$rev THREADS=$CI_THREADS
        partition_jobs+=($!)
    done
done

# Run each level's function checks in a lane of their own beside the layouts. The top's
# lane starts at once on the threads that the four partition layouts leave, and the
# partitions' lanes start with the top's two layouts. Every run keeps CI_THREADS, so that
# its results do not depend on how the lanes meet.
function_checks siwa_pvf &
wait "${partition_jobs[@]}"
for rev in $REVISIONS; do
    for level in $PARTITIONS; do
        collect "flow-$level-$rev"
    done
done
for level in $PARTITIONS; do
    function_checks "$level" &
done

# Top level on the routed partitions' abstracts, both revisions side by side
top_jobs=()
for rev in $REVISIONS; do
    if [ -f "build/sector_acc-$rev/6_final.odb" ] && [ -f "build/vertex_ranker-$rev/6_final.odb" ]; then
        background "flow-siwa_pvf-$rev" bash -c "make abstracts LEVEL=siwa_pvf REV=$rev && make finish LEVEL=siwa_pvf REV=$rev THREADS=$CI_THREADS"
        top_jobs+=($!)
    fi
done

# Each routed level's own checks and early sign-off run in a lane of their own, the
# partitions' beside the top's layouts, the top's beside flat timing. Steps keep their
# order in the summary, which collects them once every lane has ended.
check_lane() {
    local level="$1" rev="$2"
    local name="$level-$rev"
    STEP_RUN=record level_checks $level $rev
    record "early-$name" signoff_partial "$LOG_ROOT/signoff/$name.early" \
        "signoff/$level.toml" -D "revision=$rev" --early "build/$name/6_final.def"
}
check_jobs=()
start_check_lanes() {
    local level rev
    for rev in $REVISIONS; do
        for level in "$@"; do
            if [ -f "build/$level-$rev/6_final.odb" ]; then
                check_lane $level $rev &
                check_jobs+=($!)
            fi
        done
    done
}

# The partitions' netlists and the cell models, written once before the check lanes
shared_inputs
start_check_lanes $PARTITIONS

if [ "${#top_jobs[@]}" -gt 0 ]; then
    wait "${top_jobs[@]}"
fi
for rev in $REVISIONS; do
    if [ -f "build/sector_acc-$rev/6_final.odb" ] && [ -f "build/vertex_ranker-$rev/6_final.odb" ]; then
        collect "flow-siwa_pvf-$rev"
    else
        blocked "flow-siwa_pvf-$rev" "a partition did not route"
    fi
done

start_check_lanes siwa_pvf

# Flat timing across the hierarchy
for rev in $REVISIONS; do
    if [ -f "build/siwa_pvf-$rev/6_final.odb" ]; then
        step "flat-timing-$rev" make flat_timing REV=$rev
    else
        blocked "flat-timing-$rev" "the top did not route"
    fi
done

# Pin and macro placement equal in both revisions
for level in $LEVELS; do
    step "revisions-identical-$level" python3 scripts/compare_revisions.py \
        "build/$level-base/placed.def" "build/$level-final/placed.def"
done

# Feed points of the committed configuration equal the grid's
step power-sources-match-grid cmp <(grep -v '^#' signoff/siwa_pvf.power.toml) build/siwa_pvf-base/power_sources.toml

# Every routed level against the flow's bars, floorplan, constraints and own checks, and
# its early sign-off, once the check lanes have ended
if [ "${#check_jobs[@]}" -gt 0 ]; then
    wait "${check_jobs[@]}"
fi
for level in $LEVELS; do
    for rev in $REVISIONS; do
        name="$level-$rev"
        if [ ! -f "build/$name/6_final.odb" ]; then
            blocked "checks-$name" "no routed database"
            continue
        fi
        for check in $(level_check_names $level $rev) "early-$name"; do
            collect "$check"
        done
    done
done

# Function checks, once every lane has ended
wait
for level in $LEVELS; do
    for rev in $REVISIONS; do
        collect "bench-$level-$rev"
    done
    collect "mutants-$level"
    collect "coverage-$level"
done

summary ci
