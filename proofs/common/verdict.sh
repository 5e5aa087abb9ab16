#!/usr/bin/env bash
set -uo pipefail
name=$1
expected=$2
log=$3

found=undecided
if [ ! -s "$log" ]; then
  found=undecided
elif grep -q 'SAT proof finished - no model found: SUCCESS!' "$log"; then
  found=proved
elif grep -q 'SAT proof finished - model found: FAIL!' "$log"; then
  found=counterexample
elif grep -q 'DONE (PASS, rc=0)' "$log" && grep -q 'successful proof by k-induction' "$log"; then
  found=proved
elif grep -q 'DONE (FAIL, rc=2)' "$log" && grep -q 'counterexample trace' "$log"; then
  found=counterexample
elif grep -q '^Property proved' "$log"; then
  found=proved
elif grep -q 'was asserted in frame' "$log"; then
  found=counterexample
elif grep -q '^PASS ' "$log"; then
  found=proved
elif grep -q '^FAIL ' "$log"; then
  found=counterexample
fi

if [ "$found" = "$expected" ]; then
  echo "PASS $name: $found as expected ($log)"
  exit 0
fi
echo "FAIL $name: $found, $expected expected ($log)"
exit 1
