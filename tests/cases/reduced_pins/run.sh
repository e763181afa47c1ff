#!/usr/bin/env bash
# ==============================================================================
# run.sh : pin comparison on a good and a planted reduced outline
# ==============================================================================

set -u
cd "$(dirname "$0")"
compare="${PYTHON_EXE:-python3} ../../../flow/scripts/compare_pins.py --strip 12.672"
failed=0

# Good case
if $compare base.tsv reduced.tsv; then
    echo "good case passes"
else
    echo "good case fails"
    failed=1
fi

# Planted case: core_clk one track off
output="$($compare base.tsv reduced_moved.tsv)"
status=$?
echo "$output"
if [ $status -ne 0 ] && grep -q '^PINS FAIL' <<< "$output" && grep -q 'core_clk (west)' <<< "$output"; then
    echo "planted case fails on core_clk"
else
    echo "planted case is not caught"
    failed=1
fi

if [ $failed -eq 0 ]; then
    echo "CASES PASS"
else
    echo "CASES FAIL"
fi
exit $failed
