#!/bin/sh
# Usage: run_model.sh MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the property that the run must violate.
set -u
build=${BUILD:-/var/cache/putian-qe/models}
threads=${THREADS:-4}
limit=${TIMEOUT:-300}
model=$1
expect=$2
shift 2

name=$model
for setting in "$@"; do
  name=$name-$(echo "$setting" | tr 'A-Z=_' 'a-z--')
done
mkdir -p "$build"
cp "$model.m" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  if ! grep -q "^  $constant: " "$build/$name.m"; then
    echo "$name: FAIL, $model.m has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: [^;]*;/  $constant: ${setting#*=};/" "$build/$name.m"
done

rumur --quiet --threads "$threads" --deadlock-detection stuck \
  --output "$build/$name.c" "$build/$name.m" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)
summary="${states:-no} states, ${seconds} s"

# a time-out or a crash is never a pass
if [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; then
  echo "$name: FAIL, verifier ended with status $status ($summary)"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: PASS ($summary)"
    exit 0
  fi
  echo "$name: FAIL, see $build/$name.log ($summary)"
  exit 1
fi
if [ "$status" -eq 1 ] && grep -qF "$expect" "$build/$name.log"; then
  echo "$name: PASS, counterexample found as expected ($summary)"
  exit 0
fi
echo "$name: FAIL, expected a counterexample to \"$expect\" ($summary)"
exit 1
