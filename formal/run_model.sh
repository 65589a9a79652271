#!/usr/bin/env bash
# ============================================================
# run_model.sh   Build and run one Murphi model variant
# ============================================================
# usage: run_model.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the variant must report.
set -u

name=$1
model=$2
expect=$3
shift 3

out=${MODEL_DIR:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
here=$(dirname "$0")
mkdir -p "$out"

record() {
  printf '%-26s %-4s %10s %8s  %s\n' "$name" "$1" "$2" "$3" "$4" >> "$out/summary.txt"
  echo "model $name: $1 $4"
}

# Set the run's constants
cp "$here/$model.m" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $constant *\): [^;]*;/\1: $value;/" "$out/$name.m"
  if ! grep -q "^  $constant *: $value;" "$out/$name.m"; then
    record FAIL - - "no constant $constant in $model.m"
    exit 0
  fi
done

# Generate and compile the verifier
if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
     --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
  record FAIL - - "rumur failed, see $out/$name.rumur.log"
  exit 0
fi
if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
  record FAIL - - "compile failed, see $out/$name.cc.log"
  exit 0
fi

# Run under the time limit
start=$(date +%s%N)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))
seconds=$(( tenths / 10 )).$(( tenths % 10 ))
states=$(grep -oE '[0-9]+ states,' "$out/$name.log" | tail -1 | grep -oE '[0-9]+')
states=${states:--}

if [ "$status" -eq 124 ]; then
  record FAIL "$states" "$seconds" "time limit of $limit s reached"
elif [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    record PASS "$states" "$seconds" "no error"
  else
    record FAIL "$states" "$seconds" "error found, see $out/$name.log"
  fi
else
  if [ "$status" -ne 0 ] && grep -qF "$expect" "$out/$name.log"; then
    record PASS "$states" "$seconds" "expected error: $expect"
  else
    record FAIL "$states" "$seconds" "expected error not reported: $expect"
  fi
fi
exit 0
