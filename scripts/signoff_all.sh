#!/usr/bin/env bash
# Release build and sign-off of every level and revision

set -uo pipefail
cd "$(dirname "$0")/.."

# One whole sign-off run at a time, since a ranker's run can take most of the memory.
# Layouts run four threads each, the count that the recorded layouts were made with,
# so that they repeat exactly.
SIGNOFF_THREADS="${SIGNOFF_THREADS:-8}"
LAYOUT_THREADS=4
LEVELS="sector_acc vertex_ranker siwa_pvf"
REVISIONS="base final"
LOG_ROOT=build/signoff-all
RELEASE="${RELEASE:-}"
mkdir -p "$LOG_ROOT"
STEP_PREFIX=signoff
source scripts/steps.sh

# Run one whole sign-off run, which passes on SIGNOFF PASS only. A release run applies the
# release bars, whose record check compares the figures with runs/signoff.csv, so it
# records nothing; any other run records its figures there.
signoff_pass() {
    local mode=--record
    if [ -n "$RELEASE" ]; then
        mode=--release
    fi
    signoff run "$@" $mode -j "$SIGNOFF_THREADS" | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'
}

# Lay out every level to GDS, the four partition layouts side by side, then both tops
for rev in $REVISIONS; do
    for level in sector_acc vertex_ranker; do
        background "layout-$level-$rev" make gds LEVEL=$level REV=$rev THREADS=$LAYOUT_THREADS
    done
done
wait
for rev in $REVISIONS; do
    for level in sector_acc vertex_ranker; do
        collect "layout-$level-$rev"
    done
done
for rev in $REVISIONS; do
    background "layout-siwa_pvf-$rev" bash -c "make abstracts LEVEL=siwa_pvf REV=$rev && make gds LEVEL=siwa_pvf REV=$rev THREADS=$LAYOUT_THREADS"
done
wait
for rev in $REVISIONS; do
    collect "layout-siwa_pvf-$rev"
done

# Hold every level to the project's own checks
for rev in $REVISIONS; do
    for level in $LEVELS; do
        if [ -f "build/$level-$rev/6_final.gds" ]; then
            level_checks $level $rev
        else
            blocked "checks-$level-$rev" "no GDS"
        fi
    done
    step "flat-timing-$rev" make flat_timing REV=$rev
done
for level in $LEVELS; do
    step "revisions-identical-$level" python3 scripts/compare_revisions.py \
        "build/$level-base/placed.def" "build/$level-final/placed.def"
done

# Sign off each level, the partitions first so that the top's levels check reads their runs
for rev in $REVISIONS; do
    for level in $LEVELS; do
        step "signoff-$level-$rev" signoff_pass "signoff/$level.toml" -D "revision=$rev"
    done
done

summary signoff
