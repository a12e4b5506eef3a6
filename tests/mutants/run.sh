#!/bin/sh
task=$1
build=$2

if [ "$task" != prove ] && [ "$task" != fault ] || [ -z "$build" ]; then
  echo "usage: run.sh prove|fault BUILD"
  exit 2
fi
mkdir -p "$build/copies" || exit 1
rm -rf "$build/$task" "$build/$task.log" "$build"/copies/*.sv

for tool in sby yosys yosys-smtbmc yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "MUTANT FAIL: $tool not found"
    exit 1
  fi
done

# Replace a whole line, which must occur exactly once.
substitute() {
  count=$(grep -cxF -- "$2" "$1")
  if [ "$count" -ne 1 ]; then
    echo "MUTANT FAIL: $1 holds the line '$2' $count times instead of once"
    exit 1
  fi
  awk -v old="$2" -v new="$3" '$0 == old { print new; next } { print }' "$1" > "$1.new" && mv "$1.new" "$1"
}

# TABLE COPIES
# The clock gate is taken as a clock enable, because with one formal clock every flop is clocked in every step.
original="$build/copies/qe_fetch_table.sv"
mutant="$build/copies/qe_fetch_table_mutant.sv"
cp rtl/qe_fetch_table.sv "$original" || exit 1
substitute "$original" '    always_ff @(posedge entry_clk[slot]) begin' \
  '    always_ff @(posedge clk) if (entry_write[slot]) begin'
cp "$original" "$mutant" || exit 1
substitute "$mutant" 'module qe_fetch_table' 'module qe_fetch_table_mutant'
substitute "$mutant" '    fetch_left <= take ? taken_left : idle_left;' \
  "    fetch_left <= take ? {1'b0, taken_left[2:0]} : idle_left;"

# PROOF
start=$(date +%s)
FETCH_TABLE_COPIES="$build/copies" sby -f -j 2 -d "$build/$task" tests/mutants/fetch_table.sby "$task" \
  > "$build/$task.log" 2>&1
status=$?
grep -E '(summary|DONE)' "$build/$task.log"
echo "sby took $(($(date +%s) - start)) s"
if [ $status -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" "$build/$task.log"; then
  echo "MUTANT FAIL: sby exited with status $status, log in $build/$task.log"
  exit 1
fi
echo "MUTANT PASS: task $task of fetch_table.sby"
