#!/bin/bash
set -u

if [ $# -lt 4 ]; then
  echo "usage: $0 BUILD NAME MODEL pass|MESSAGE [CONSTANT=VALUE ...]"
  exit 2
fi

build=$1
name=$2
model=$3
expect=$4
shift 4

here=$(cd "$(dirname "$0")" && pwd)
limit=${TIME_LIMIT:-300}
mkdir -p "$build"
cd "$build" || exit 2

# VARIANT SOURCE
cp "$here/$model.m" "$name.m"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $key: \)[^;]*;/\1$value;/" "$name.m"
  if ! grep -q "^  $key: $value;" "$name.m"; then
    echo "$name: no constant $key in $model.m"
    exit 2
  fi
done

# A run that must find a counterexample searches on one thread, so that
# breadth-first order and the trace repeat exactly.
threads=${MODEL_THREADS:-4}
deadlock=stuck
[ "$expect" = pass ] || threads=1
grep -q "^  IDLE_FLUSH: false;" "$name.m" && deadlock=off

# VERIFIER
if ! rumur --threads $threads --deadlock-detection $deadlock --colour off \
     --output "$name.c" "$name.m" > "$name.rumur.log" 2>&1; then
  echo "$name: rumur failed, see $build/$name.rumur.log"
  exit 2
fi
if ! gcc -std=gnu11 -O2 -mcx16 -o "$name" "$name.c" -lpthread > "$name.gcc.log" 2>&1; then
  echo "$name: compile failed, see $build/$name.gcc.log"
  exit 2
fi

# CHECK
start=$(date +%s)
timeout "$limit" "./$name" > "$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$name.log" | tail -1 | cut -d' ' -f1)
found=$(grep -A3 'error trace for the error' "$name.log" | sed -n 's/^[[:space:]]\+//p' | head -1)

if [ $status -eq 124 ]; then
  result="FAIL (ran past $limit s)"
elif [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$name.log"; then
    result=PASS
  else
    result="FAIL ($found)"
  fi
elif [ $status -ne 0 ] && grep -qF "$expect" "$name.log"; then
  result="PASS (counterexample found)"
  python3 "$here/condense_trace.py" "$name.log" > "$name.trace"
else
  result="FAIL (expected: $expect; got: ${found:-no error})"
fi

printf '%-30s %-28s %10s states %5d s\n' "$name" "$result" "${states:-?}" "$seconds"
case $result in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
