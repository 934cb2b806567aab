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
PARTITIONS="sector_acc vertex_ranker"
REVISIONS="base final"
LOG_ROOT=build/signoff-all
RELEASE="${RELEASE:-}"
mkdir -p "$LOG_ROOT"
STEP_PREFIX=signoff
source scripts/steps.sh
rm -f "$LOG_ROOT"/*.rc

# The whole runs, partitions first in each revision so that the top's levels check reads
# their reports. SIGNOFF_RUNS names the ones to run in this sitting (default all six).
ALL_RUNS=""
for rev in $REVISIONS; do
    for level in $LEVELS; do
        ALL_RUNS="$ALL_RUNS $level-$rev"
    done
done
SIGNOFF_RUNS="${SIGNOFF_RUNS:-$ALL_RUNS}"
for name in $SIGNOFF_RUNS; do
    case " $ALL_RUNS " in
        *" $name "*) ;;
        *) echo "signoff: unknown run '$name' in SIGNOFF_RUNS (known:$ALL_RUNS)" >&2; exit 2 ;;
    esac
done

# The whole runs of one commit may take more than one sitting. A passed run is kept in a
# ledger of its commit and mode, with the sha256 of its report, and a later sitting at the
# same commit counts it while that report is unchanged. A run neither passed at this commit
# nor named in SIGNOFF_RUNS fails as not run, so the summary passes only when all six have
# passed at this commit. A release needs a clean checkout, or its commit names nothing.
COMMIT="$(git rev-parse HEAD)" || exit 2
if [ -n "$RELEASE" ]; then
    MODE=release
    if [ -n "$(git status --porcelain)" ]; then
        echo "signoff: a release needs a clean checkout; git status lists changes:" >&2
        git status --porcelain >&2
        exit 2
    fi
else
    MODE=record
fi
LEDGER="$LOG_ROOT/ledger/$COMMIT-$MODE"
mkdir -p "$LEDGER"
echo "signoff: commit $COMMIT, mode $MODE, runs of this sitting:$SIGNOFF_RUNS"

# Run one whole sign-off run, which passes on SIGNOFF PASS only. A release run applies the
# release bars, whose record check compares the figures with runs/signoff.csv, so it
# records nothing; any other run records its figures there.
signoff_pass() {
    local name="$1"
    shift
    local mode=--record
    if [ -n "$RELEASE" ]; then
        mode=--release
    fi
    signoff run "$@" $mode -j "$SIGNOFF_THREADS" | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS' || return 1
    {
        echo "commit $COMMIT"
        echo "mode $MODE"
        echo "ended $(date -u +%Y-%m-%dT%H:%M:%SZ)"
        echo "report $(sha256sum "build/signoff/$name/report.json" | cut -d' ' -f1)"
    } > "$LEDGER/$name"
}

# Count a run that passed at this commit in an earlier sitting, while its report is the one
# that the ledger names
ledger_pass() {
    local name="$1"
    [ -f "$LEDGER/$name" ] || return 1
    local kept
    kept="$(sed -n 's/^report //p' "$LEDGER/$name")"
    [ -f "build/signoff/$name/report.json" ] || return 1
    [ "$kept" = "$(sha256sum "build/signoff/$name/report.json" | cut -d' ' -f1)" ]
}

# Lay out every level to GDS, the four partition layouts side by side, then both tops
for rev in $REVISIONS; do
    for level in $PARTITIONS; do
        background "layout-$level-$rev" make gds LEVEL=$level REV=$rev THREADS=$LAYOUT_THREADS
    done
done
wait
for rev in $REVISIONS; do
    for level in $PARTITIONS; do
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

# The partitions' netlists and the cell models, written once before the check lanes
shared_inputs

# The project's own checks of every level run in lanes of their own beside the whole runs,
# which read only the layouts' files; they are collected in order once the runs have ended
check_lane() {
    local level="$1" rev="$2"
    STEP_RUN=record level_checks $level $rev
    if [ "$level" = siwa_pvf ]; then
        record "flat-timing-$rev" make flat_timing REV=$rev
    fi
}
for rev in $REVISIONS; do
    for level in $LEVELS; do
        if [ -f "build/$level-$rev/6_final.gds" ]; then
            check_lane $level $rev &
        fi
    done
done

# Sign off each level, the partitions first so that the top's levels check reads their runs
for name in $ALL_RUNS; do
    level="${name%-*}"
    rev="${name##*-}"
    if ledger_pass "$name"; then
        account "signoff-$name" 0 0
        echo "signoff: signoff-$name passed at this commit in an earlier sitting: $(sed -n 's/^ended //p' "$LEDGER/$name")"
    elif [ ! -f "build/$name/6_final.gds" ]; then
        blocked "signoff-$name" "no GDS"
    else
        case " $SIGNOFF_RUNS " in
            *" $name "*) step "signoff-$name" signoff_pass "$name" "signoff/$level.toml" -D "revision=$rev" ;;
            *) blocked "signoff-$name" "not run in this sitting, and not passed at this commit" ;;
        esac
    fi
done

# The project's checks, once every lane has ended
wait
for rev in $REVISIONS; do
    for level in $LEVELS; do
        if [ ! -f "build/$level-$rev/6_final.gds" ]; then
            blocked "checks-$level-$rev" "no GDS"
            continue
        fi
        for check in $(level_check_names $level $rev); do
            collect "$check"
        done
        if [ "$level" = siwa_pvf ]; then
            collect "flat-timing-$rev"
        fi
    done
done
for level in $LEVELS; do
    step "revisions-identical-$level" python3 scripts/compare_revisions.py \
        "build/$level-base/placed.def" "build/$level-final/placed.def"
done

summary signoff
