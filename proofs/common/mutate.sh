#!/usr/bin/env bash
set -euo pipefail
source_file=$1
module=$2
new_module=$3
expression=$4
output=$5

test -f "$source_file" || { echo "mutate: no file $source_file"; exit 1; }
grep -q "^module $module\b" "$source_file" || { echo "mutate: $source_file holds no module $module"; exit 1; }

sed -e "$expression" "$source_file" | sed -e "s/^module $module\b/module $new_module/" > "$output"

# The edit must change exactly one line besides the module name.
changed=$(diff <(sed -e "s/^module $module\b/module $new_module/" "$source_file") "$output" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "mutate: '$expression' changed $changed lines of $source_file, 1 expected"
  exit 1
fi
diff <(sed -e "s/^module $module\b/module $new_module/" "$source_file") "$output" | sed -n 's/^[<>]/mutate: &/p' || true
