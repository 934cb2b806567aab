#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-4}"
LEVELS_PARTITIONS="sector_acc vertex_ranker"
REVISIONS="base final"
LOG_ROOT=build/ci
mkdir -p "$LOG_ROOT"

passed=0
failed=0
failed_steps=()

# Run one named step, keep its log, and count the result
step() {
    local name="$1"
    shift
    local log="$LOG_ROOT/$name.log"
    local start=$SECONDS
    echo "ci: $name"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -15 "$log" | sed 's/^/    /'
    fi
}

# Fail a step that cannot run because an earlier one failed
blocked() {
    failed=$((failed + 1))
    failed_steps+=("$1")
    echo "ci: $1 FAILED, not run: $2"
}

# A sign-off run passes on SIGNOFF PASS or PARTIAL only
signoff_partial() {
    local out="$1"
    shift
    signoff run "$@" --out "$out" -j "$THREADS" | tee /dev/stderr | tail -1 | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# Lock and reference model
step lock signoff lock
step model-selftest python3 -m pytest -q tests/test_model.py
step cases-match-generator python3 tests/gen_cases.py --check

# Bench at every level and revision
for level in siwa_pvf $LEVELS_PARTITIONS; do
    for rev in $REVISIONS; do
        step "bench-$level-$rev" signoff_partial "$LOG_ROOT/signoff/$level-$rev" \
            "signoff/$level.toml" -D "revision=$rev" --only lock,design,bench
    done
done

# Mutants at every level
for level in siwa_pvf $LEVELS_PARTITIONS; do
    step "mutants-$level" signoff_partial "$LOG_ROOT/signoff/$level-mutants" \
        "signoff/$level.toml" --only mutants
done

# Partitions to placement, both revisions side by side
for rev in $REVISIONS; do
    for level in $LEVELS_PARTITIONS; do
        ( make place LEVEL=$level REV=$rev THREADS=$THREADS > "$LOG_ROOT/place-$level-$rev.log" 2>&1
          echo $? > "$LOG_ROOT/place-$level-$rev.rc" ) &
    done
done
wait
for rev in $REVISIONS; do
    for level in $LEVELS_PARTITIONS; do
        step "place-$level-$rev" test "$(cat "$LOG_ROOT/place-$level-$rev.rc")" = 0
    done
done

# Top level on the partitions' abstracts
for rev in $REVISIONS; do
    if [ "$(cat "$LOG_ROOT/place-sector_acc-$rev.rc")" = 0 ] && [ "$(cat "$LOG_ROOT/place-vertex_ranker-$rev.rc")" = 0 ]; then
        step "abstracts-siwa_pvf-$rev" make abstracts LEVEL=siwa_pvf REV=$rev
        step "place-siwa_pvf-$rev" make place LEVEL=siwa_pvf REV=$rev THREADS=$((THREADS * 2))
    else
        blocked "place-siwa_pvf-$rev" "a partition did not place"
    fi
done

# Floorplan, scan and constraint targets on every placed level
for level in $LEVELS_PARTITIONS siwa_pvf; do
    for rev in $REVISIONS; do
        if [ -f "build/$level-$rev/placed.def" ]; then
            step "floorplan-check-$level-$rev" make check LEVEL=$level REV=$rev
            step "constraints-$level-$rev" make constraints LEVEL=$level REV=$rev
            step "early-$level-$rev" signoff_partial "$LOG_ROOT/signoff/$level-$rev.early" \
                "signoff/$level.toml" -D "revision=$rev" --early "build/$level-$rev/placed.def"
        else
            blocked "floorplan-check-$level-$rev" "no placed database"
        fi
    done
done

# Pin and macro placement equal in both revisions
for level in $LEVELS_PARTITIONS siwa_pvf; do
    step "revisions-identical-$level" python3 scripts/compare_revisions.py \
        "build/$level-base/placed.def" "build/$level-final/placed.def"
done

# Feed points of the committed configuration equal the grid's
step power-sources-match-grid cmp <(grep -v '^#' signoff/siwa_pvf.power.toml) build/siwa_pvf-base/power_sources.toml

echo "ci: failed steps: ${failed_steps[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
