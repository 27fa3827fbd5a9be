#!/bin/sh
# usage: run_model.sh MODEL NAME pass|fail [CONSTANT=VALUE ...]
set -u

model=$1
name=$2
expect=$3
shift 3
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
  echo "$name: FAIL, rumur is not installed (Debian package rumur)"
  exit 1
fi

# variant source with its constants set
source=$build/$name.m
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
  if ! grep -q "^  $constant: $value;" "$source"; then
    echo "$name: FAIL, $model has no constant $constant"
    exit 1
  fi
done

# verifier
rumur --quiet --threads "$threads" --deadlock-detection stuck \
  --output "$build/$name.c" "$source" || exit 1
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# check
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
finding=$(sed -n '/error trace for the error/{n;n;p;}' "$build/$name.log" | sed 's/^[[:space:]]*//')

case $status in
  0) result=pass ;;
  1) result=fail ;;
  124) result=timeout ;;
  *) result=error ;;
esac

if [ "$result" = fail ] && [ -z "$finding" ]; then
  result=error
fi

line="$name: $result after ${seconds} s, ${states:-?} states"
if [ -n "$finding" ]; then
  line="$line, $finding"
fi

if [ "$result" = "$expect" ]; then
  echo "$line (expected)"
  exit 0
fi
echo "$line, expected $expect; log in $build/$name.log"
exit 1
