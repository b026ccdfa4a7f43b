#!/bin/sh
# usage: run.sh OUTPUT_DIR [MODEL...]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=$1
shift
models=${*:-"message message_hold pipeline pipeline_order"}
threads=4
limit=300

command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)" >&2; exit 1; }
command -v cc >/dev/null || { echo "cc not found" >&2; exit 1; }
mkdir -p "$out"

status=0
for model in $models; do
  case $model in
    message)
      source=$here/message.m
      deadlock=stuck
      ;;
    # one host may stop taking responses, at a size without core resets
    message_hold)
      source=$out/message_hold.m
      deadlock=stuck
      sed -e 's/HOLDING_HOSTS: 0;/HOLDING_HOSTS: 1;/' -e 's/CORE_RESETS: 2;/CORE_RESETS: 0;/' \
        -e 's/HOST_ACCESSES: 4;/HOST_ACCESSES: 3;/' "$here/message.m" > "$source"
      for constant in 'HOLDING_HOSTS: 1;' 'CORE_RESETS: 0;' 'HOST_ACCESSES: 3;'; do
        grep -q "$constant" "$source" || { echo "$model: constants not found" >&2; exit 1; }
      done
      ;;
    pipeline)
      source=$here/pipeline.m
      deadlock=off
      ;;
    # the same pipeline with one access and four commands, so that two ranges queue for the walker
    pipeline_order)
      source=$out/pipeline_order.m
      deadlock=off
      sed -e 's/HOST_ACCESSES: 2;/HOST_ACCESSES: 1;/' -e 's/HOST_COMMANDS: 3;/HOST_COMMANDS: 4;/' \
        "$here/pipeline.m" > "$source"
      grep -q 'HOST_COMMANDS: 4;' "$source" || { echo "$model: constants not found" >&2; exit 1; }
      ;;
    *)
      echo "unknown model $model" >&2
      exit 1
      ;;
  esac

  rumur --threads $threads --deadlock-detection $deadlock --output "$out/$model.c" "$source"
  cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  start=$(date +%s)
  set +e
  timeout $limit "$out/$model" > "$out/$model.log" 2>&1
  result=$?
  set -e
  seconds=$(( $(date +%s) - start ))

  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$model.log" | tail -1)
  if [ $result -eq 0 ] && grep -q 'No error found' "$out/$model.log"; then
    echo "$model: pass, $states states in $seconds s"
  elif [ $result -eq 124 ]; then
    echo "$model: FAIL, not finished in $limit s"
    status=1
  else
    echo "$model: FAIL, see $out/$model.log"
    grep -A2 'error trace for' "$out/$model.log" || true
    grep 'not hit' "$out/$model.log" || true
    status=1
  fi
done
exit $status
