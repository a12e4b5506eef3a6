#!/bin/sh
BUILD=${BUILD:-build/doorbell_rate}
SEEDS=${SEEDS:-1 2 3 4}
PERIOD_NS=${PERIOD_NS:-1.25}
JOBS=${JOBS:-4}

# A log passes when it holds the taken count, its last line, Verilator's own
# report lines aside, is BENCH PASS and no line says BENCH FAIL.
judge() {
  taken="$(grep -m 1 '^doorbell rate: [0-9]* doorbells taken' "$1")"
  echo "seed $2: ${taken:-no taken count line}"
  last="$(grep -v '^- ' "$1" | tail -n 1)"
  if [ -z "$taken" ] || [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$1"; then
    grep '^ERROR' "$1" | head -n 5
    echo "seed $2: FAIL, last line: ${last:-none}"
    return 1
  fi
  echo "seed $2: PASS"
}

# one log, judged alone
if [ "$1" = "--judge" ]; then
  judge "$2" "${3:-log}"
  exit
fi

# BENCH BUILD
# The file lists and the top come from design.json, as in the sign-off bench.
mkdir -p "$BUILD"
rm -f "$BUILD/obj/sim"
if ! python3 - "$BUILD/bench.f" <<'PYTHON'
import glob
import json
import sys

design = json.load(open("design.json"))
bench = design["bench"]
lines = ["--top-module " + bench["top"]]
for folder in design["inc"] + bench["inc"]:
    lines.append("-I" + folder)
for pattern in design["files"] + bench["files"]:
    found = sorted(glob.glob(pattern))
    if not found:
        sys.exit("no file matches " + pattern)
    lines.extend(name for name in found if name not in lines)
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PYTHON
then
  echo "DOORBELL RATE FAIL: the file lists of design.json could not be read"
  exit 1
fi

# The model's own C++ is compiled at -O0. Its file of the bench's initial
# blocks takes about 18 minutes at -O1 or -Os, against a minute here, and the
# four runs take about 6 seconds longer.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$JOBS" \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" --Mdir "$BUILD/obj" -o sim -f "$BUILD/bench.f" \
    > "$BUILD/build.log" 2>&1 || [ ! -x "$BUILD/obj/sim" ]; then
  tail -n 20 "$BUILD/build.log"
  echo "DOORBELL RATE FAIL: Verilator could not build the bench"
  exit 1
fi

# RUNS
# One run a seed, from the project root. The bench has its own watchdog, and
# the time-out catches a hang of the simulator itself.
failed=""
for seed in $SEEDS; do
  timeout 300 "$BUILD/obj/sim" +test=doorbell_rate +seed="$seed" +period_ns="$PERIOD_NS" > "$BUILD/seed_$seed.log" 2>&1
  status=$?
  if ! judge "$BUILD/seed_$seed.log" "$seed"; then
    failed="$failed $seed"
  elif [ $status -ne 0 ]; then
    echo "seed $seed: FAIL, the simulator exited with status $status"
    failed="$failed $seed"
  fi
done

if [ -n "$failed" ]; then
  echo "DOORBELL RATE FAIL: seeds$failed"
  exit 1
fi
echo "DOORBELL RATE PASS"
