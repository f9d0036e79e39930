#!/bin/sh
# =============================================================================
# run.sh : build and run one Murphi model check
# =============================================================================

set -eu

if [ $# -lt 2 ]; then
  echo "usage: run.sh MODEL NAME [--expect TEXT] [CONSTANT=VALUE ...]" >&2
  exit 2
fi

model=$1
name=$2
shift 2
expect=""
if [ "${1:-}" = "--expect" ]; then
  expect=$2
  shift 2
fi

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-8}

if ! command -v rumur >/dev/null 2>&1; then
  echo "model $name: rumur not found (install the Debian package rumur)" >&2
  exit 2
fi

mkdir -p "$build"
source="$build/$name.m"
cp "$model" "$source"

# Constants are changed in a copy, since they size the generated verifier
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant *: [0-9]*;" "$source"; then
    echo "model $name: no constant $constant in $model" >&2
    exit 2
  fi
  sed -i "s/^  $constant *: [0-9]*;/  $constant : $value;/" "$source"
done

# Verifier
rumur --quiet --threads "$threads" --pack-state off --set-capacity 1073741824 \
  --deadlock-detection stuck --output "$build/$name.c" "$source"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Check.  With --expect the check must fail with that text.
start=$(date +%s)
status=0
"$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
found=$(grep -A 2 'error trace for the error' "$build/$name.log" | sed -n '3s/^[[:space:]]*//p')

if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "model $name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "model $name: FAIL after $seconds s, see $build/$name.log" >&2
  grep -E 'not hit|failed|violated|error' "$build/$name.log" | head -n 5 >&2
  exit 1
fi

if [ "$status" -ne 0 ] && printf '%s\n' "$found" | grep -qF "$expect"; then
  echo "model $name: counterexample as expected ($found), $states states, $seconds s"
  exit 0
fi
echo "model $name: expected a counterexample with '$expect', got '${found:-none}'" >&2
exit 1
