#!/bin/sh
# usage: run.sh NAME MODEL EXPECT [CONSTANT=VALUE ...], where EXPECT is pass or a pattern of the failing case
set -e
name=$1
model=$2
expect=$3
shift 3
out=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_LIMIT:-300}
mkdir -p $out

cp $model $out/$name.m
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $key: " $out/$name.m || { echo "$name: no constant $key"; exit 1; }
  sed -i "s/^  $key: .*;/  $key: $value;/" $out/$name.m
done

rumur --deadlock-detection off --threads $threads --output $out/$name.c $out/$name.m
cc -O2 -mcx16 -pthread -o $out/$name $out/$name.c

start=$(date +%s)
status=0
timeout $limit $out/$name > $out/$name.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^\t*\([0-9]*\) states, .*/\1/p' $out/$name.log | tail -1)

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if grep -q "No error found" $out/$name.log; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, $(grep -A2 -m1 'error trace for\|violated' $out/$name.log | tr -s '\t\n' '  ')"
  exit 1
fi
if grep -q -E "$expect" $out/$name.log; then
  echo "$name: failing case found ($expect), $states states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\" but $(grep -m1 'No error found\|error trace for\|violated' $out/$name.log)"
exit 1
