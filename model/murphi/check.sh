#!/bin/sh
# check.sh WORK NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or a pattern (grep -E) that the verifier must report for
# the run to count
set -u

work=$1
name=$2
model=$3
expect=$4
shift 4

mkdir -p "$work"
cp "$model" "$work/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if [ "$(grep -c "^  $constant: .*;" "$work/$name.m")" != 1 ]; then
    echo "$name: constant $constant is not set on exactly one line of $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$work/$name.m"
done

# generation and compilation
if ! rumur --threads "${THREADS:-4}" --output "$work/$name.c" "$work/$name.m" > "$work/$name.gen.log" 2>&1; then
  echo "$name: verifier generation failed, see $work/$name.gen.log"
  exit 1
fi
if ! gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
  echo "$name: verifier compilation failed, see $work/$name.cc.log"
  exit 1
fi

# run under the time limit
start=$(date +%s)
timeout "${TIME_LIMIT:-300}" "$work/$name" > "$work/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states,.*/\1/p' "$work/$name.log")

if [ "$status" = 124 ]; then
  echo "$name: FAIL, no result within ${TIME_LIMIT:-300} s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" = 0 ] && grep -q "No error found" "$work/$name.log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, exit status $status, see $work/$name.log"
  grep -m 3 -E "failed|deadlock|not hit|undefined" "$work/$name.log"
  exit 1
fi
if [ "$status" != 0 ] && grep -qE "$expect" "$work/$name.log"; then
  echo "$name: fails as it must ($expect), $states states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected the verifier to report '$expect', exit status $status, see $work/$name.log"
exit 1
