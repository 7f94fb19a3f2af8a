#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()
open_items=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (log: $logs/$name.log)"
        tail -n 20 "$logs/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# A step whose miss stands under its own key in signoff/pending is reported open, not failed.
step_open() {
    local name=$1
    local key=$2
    shift 2
    echo "== $name: $*"
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    elif grep -q "^$key[[:space:]]" signoff/pending; then
        echo "OPEN $name ($key in signoff/pending)"
        tail -n 5 "$logs/$name.log"
        open_items+=("$name")
    else
        echo "FAIL $name (log: $logs/$name.log)"
        tail -n 20 "$logs/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# function: lock, design, bench and mutants on the RTL
step signoff_function signoff run signoff/rdb.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-function

# the bench built at 32 bins, and own checks on the RTL
step_open bench_bins32 bench_bins32 make bench-bins32
step xcheck make xcheck
step xcheck_bad make xcheck-bad

# synthesis with the approved cell list
step synth make THREADS="$threads" synth-netlist
step check_cells_bad make check-cells-cases

# floorplan and global placement, held to the floorplan and scan targets
step place make THREADS="$threads" ci-place
step check_floorplan_bad make THREADS="$threads" CHECK_DB=build/rdb/3_3_place_gp.odb check-floorplan-bad
step scan_flush make SCAN_FLUSH_DB=build/rdb/3_3_place_gp.odb scan-flush
step scan_flush_bad make SCAN_FLUSH_DB=build/rdb/3_3_place_gp.odb scan-flush-bad

# constraints and taps on the placed database
step signoff_early signoff run signoff/rdb.toml --early build/rdb/3_3_place_gp.odb -j "$threads"

if [ "${#open_items[@]}" -ne 0 ]; then
    echo "open: ${open_items[*]}"
fi
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
