#!/usr/bin/env bash
set -uo pipefail
dir=$1
miter=$2
clock=$3
read_commands=$4
timeout_s=${PROOF_TIMEOUT:-900}
here=$(dirname "$0")

yosys -q -l "$dir/miter.log" -p "$read_commands; proc; chformal -remove; delete t:\$print t:\$check t:\$scopeinfo;
    opt_clean; hierarchy -top $miter; flatten; opt_clean; write_verilog -noattr $dir/miter.v" > /dev/null 2>&1 \
    || { echo "seq_equiv: the miter did not build, see $dir/miter.log"; exit 1; }
python3 "$here/toggle_clock.py" "$dir/miter.v" "$miter" "$clock" "$dir/toggled.v" || exit 1

yosys -q -l "$dir/aiger.log" -p "read_verilog -sv -formal $dir/miter.v $dir/toggled.v; hierarchy -top toggled; proc;
    flatten; opt -fast; clk2fflogic; memory_map; opt -fast; techmap; setundef -undriven -zero; setundef -init -zero;
    opt -fast; aigmap; write_aiger -zinit $dir/miter.aig" > /dev/null 2>&1 \
    || { echo "seq_equiv: no AIGER written, see $dir/aiger.log"; exit 1; }

# One output and no other properties, so that the checker proves the trigger alone.
read -r format _ inputs latches outputs _ bad constraints _ < <(head -n 1 "$dir/miter.aig" | tr -d '\0')
if [ "$format" != aig ] || [ "$outputs" != 1 ] || [ "${bad:-0}" != 0 ] || [ "${constraints:-0}" != 0 ]; then
  echo "seq_equiv: unexpected AIGER header: $(head -n 1 "$dir/miter.aig" | head -c 60)"
  exit 1
fi
echo "seq_equiv: $inputs inputs, $latches registers"

# Signal correspondence merges the registers that the two copies share. A trigger left with no
# register is settled by SAT, any other by property directed reachability.
cd "$dir" || exit 1
TMPDIR=/tmp timeout "$timeout_s" yosys-abc -c "read_aiger miter.aig; print_stats; scorr; print_stats;
    write_aiger reduced.aig" > scorr.log 2>&1
if [ ! -s reduced.aig ]; then
  echo "seq_equiv: signal correspondence ended without a result, see $dir/scorr.log"
  exit 0
fi
read -r _ _ _ reduced_latches _ < <(head -n 1 reduced.aig | tr -d '\0')
echo "seq_equiv: $reduced_latches registers left after signal correspondence"
if [ "$reduced_latches" = 0 ]; then
  TMPDIR=/tmp timeout "$timeout_s" yosys-abc -c "read_aiger reduced.aig; print_stats; sat -v" > proof.log 2>&1
  grep -q '^UNSATISFIABLE' proof.log && echo "Property proved by SAT on the reduced miter" >> proof.log
  grep -q '^SATISFIABLE' proof.log && echo "Output 0 was asserted in frame 0 of the reduced miter" >> proof.log
else
  TMPDIR=/tmp timeout "$timeout_s" yosys-abc -c "read_aiger reduced.aig; print_stats; pdr -T $timeout_s" > proof.log 2>&1
fi
grep -E 'Property proved|was asserted in frame' proof.log || echo "seq_equiv: no verdict in $dir/proof.log"
exit 0
