#!/usr/bin/env bash
# Run make targets in order, keep going past failures, and end with the pass/fail count.
set -u
mkdir -p build/ci
passed=0
failed=0
for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $step ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $step ($(( $(date +%s) - start )) s), last lines of build/ci/$step.log:"
        tail -n 25 "build/ci/$step.log" | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
