#!/usr/bin/env bash
# Run lanes of make targets side by side. Each argument is one lane, a space-separated list of
# steps run in order; a step of targets joined by "+" runs them side by side. A lane keeps going
# past a failed step. Ends with the pass/fail count.
set -u
mkdir -p build/ci
rm -f build/ci/results.txt
start_all=$(date +%s)

run_target() {
    local step=$1 start status
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
        status=PASS
    else
        status=FAIL
    fi
    echo "$status $step ($(( $(date +%s) - start )) s, ended at $(( $(date +%s) - start_all )) s)" | tee -a build/ci/results.txt
    if [ "$status" = FAIL ]; then
        tail -n 25 "build/ci/$step.log" | sed "s/^/    $step: /"
    fi
}

run_lane() {
    local step target
    for step in $1; do
        for target in ${step//+/ }; do
            run_target "$target" &
        done
        wait
    done
}

lanes=()
for lane in "$@"; do
    run_lane "$lane" &
    lanes+=($!)
done
wait "${lanes[@]}"

expected=$(echo "$@" | tr "+" " " | wc -w)
passed=$(grep -c '^PASS ' build/ci/results.txt)
failed=$(grep -c '^FAIL ' build/ci/results.txt)
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "$((expected - passed - failed)) steps gave no result"
    failed=$((expected - passed))
fi
echo "$passed passed, $failed failed in $(( $(date +%s) - start_all )) s"
[ "$failed" -eq 0 ]
