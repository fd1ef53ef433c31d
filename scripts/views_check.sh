#!/usr/bin/env bash
# ==============================================================================
# views_check.sh
# Completeness and load check of the hand-off views
# ==============================================================================

# Usage: views_check.sh VIEWS_DIR LOG_DIR VIEW...
# Every step runs, and the script fails at the end if any step failed.

set -u

if [ $# -lt 3 ]; then
    echo "usage: views_check.sh VIEWS_DIR LOG_DIR VIEW..."
    exit 2
fi
views=$1
logs=$2
shift 2
failed=0
mkdir -p "$logs" || exit 2

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

if ! ${PYTHON:-python3} scripts/views_manifest.py check "$views" "$@" > "$logs/check_manifest.log" 2>&1; then
    failed=1
fi
grep -v '^PASS' "$logs/check_manifest.log"
echo "manifest: $(grep -c '^PASS' "$logs/check_manifest.log") views match"

# ------------------------------------------------------------------------------
# Top GDS
# ------------------------------------------------------------------------------

if ${PYTHON_EXE:-python3} flow/top/check_gds.py "$views/cc_top/cc_top.gds" > "$logs/check_gds.log" 2>&1; then
    echo "PASS gds cc_top"
else
    grep -h '^FAIL' "$logs/check_gds.log"
    echo "FAIL gds cc_top, see $logs/check_gds.log"
    failed=1
fi

# ------------------------------------------------------------------------------
# Timing loads
# ------------------------------------------------------------------------------

# The Liberty warnings on output-pin timing groups (STA-1212) come from the
# kit's own libraries and are accepted. Every other warning fails the load.
for level in cc_top cc_slice; do
    log=$logs/check_$level.log
    if VIEW_LEVEL=$level VIEW_CORNER=ss VIEWS_DIR=$views \
        openroad -no_init -no_splash -exit -threads 4 scripts/views_check.tcl > "$log" 2>&1; then
        status=0
    else
        status=$?
    fi
    grep -E '^(PASS|FAIL)|^worst slack|^tns|unannotated' "$log"
    warnings=$(grep -E '^\[?(WARNING|ERROR)|^(Warning|Error)' "$log" | grep -v 'STA-1212')
    if [ -n "$warnings" ]; then
        echo "$warnings" | head -10
        echo "FAIL timing $level: $(echo "$warnings" | wc -l) warnings or errors, see $log"
        failed=1
    fi
    if [ "$status" -ne 0 ]; then
        grep -q "^FAIL timing $level" "$log" || echo "FAIL timing $level: session ended with status $status, see $log"
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "views-check: FAILED"
    exit 1
fi
echo "views-check: every view is listed, matches its checksum and loads"
