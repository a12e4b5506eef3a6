#!/bin/sh
BUILD=${BUILD:-build/fourstate}
mkdir -p "$BUILD"
rtl="$(ls rtl/*.sv | grep -v 'rtl/qe_pkg.sv')"
macros="$(ls model/macros/*.v)"

# Yosys elaborates the design first (read_slang, proc) for RTL that Icarus
# cannot read.
if [ "$1" = "--elaborated" ]; then
  echo "read_slang --top putian_qe rtl/qe_pkg.sv $rtl $macros" | tr '\n' ' ' > "$BUILD/elaborate.ys"
  printf '\nhierarchy -top putian_qe\nproc\nopt_clean\nwrite_verilog -noattr %s/putian_qe_elaborated.v\n' "$BUILD" \
    >> "$BUILD/elaborate.ys"
  if ! yosys -q "$BUILD/elaborate.ys" > "$BUILD/elaborate.log" 2>&1; then
    cat "$BUILD/elaborate.log"
    echo "FOURSTATE FAIL: Yosys could not elaborate the design"
    exit 1
  fi
  design="rtl/qe_pkg.sv $BUILD/putian_qe_elaborated.v"
else
  design="rtl/qe_pkg.sv $rtl $macros"
fi

# Concurrent assertions are checked in the Verilator runs, so Icarus skips them.
if ! iverilog -g2012 -gno-assertions -o "$BUILD/fourstate.vvp" -s fourstate_tb $design tb/fourstate_tb.sv \
    > "$BUILD/compile.log" 2>&1; then
  cat "$BUILD/compile.log"
  echo "FOURSTATE FAIL: Icarus could not compile the design"
  exit 1
fi
vvp -n "$BUILD/fourstate.vvp" > "$BUILD/run.log" 2>&1
tail -n 20 "$BUILD/run.log"
grep -q '^FOURSTATE PASS' "$BUILD/run.log"
