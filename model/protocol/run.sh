#!/usr/bin/env bash
#-------------------------------------------------------------------------------
# run.sh   Check the protocol models with rumur
#-------------------------------------------------------------------------------
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

for tool in rumur gcc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL: $tool not found (apt package rumur)"
    exit 1
  fi
done

failures=0

# Build one configuration of a model and run it. The configuration is the
# model with some constants replaced. expect is "pass" or the error message
# that the configuration must report.
check() {
  local name=$1 model=$2 expect=$3
  shift 3

  local source=$out/$name.m
  cp "$here/$model" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    if ! grep -Eq "^  $constant: +[^;]+;" "$source"; then
      echo "FAIL  $name: no constant $constant in $model"
      failures=$((failures + 1))
      return
    fi
    sed -Ei "s/^(  $constant: +)[^;]+;/\1$value;/" "$source"
  done

  if ! rumur --quiet --threads "$threads" --output "$out/$name.c" "$source" \
       || ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "FAIL  $name: build"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1 </dev/null
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(awk '$2 == "states," { print $1 " states" }' "$out/$name.log" | tail -1)

  if [ $status -eq 124 ]; then
    echo "FAIL  $name: over the limit of $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      echo "PASS  $name: ${states:-?} in $seconds s"
    else
      echo "FAIL  $name: see $out/$name.log"
      failures=$((failures + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -Fq "$expect" "$out/$name.log"; then
      echo "PASS  $name: counterexample \"$expect\" after ${states:-?} in $seconds s"
    else
      echo "FAIL  $name: expected the counterexample \"$expect\", see $out/$name.log"
      failures=$((failures + 1))
    fi
  fi
}

# Version protocol
check version                    version.m pass
check version_lost_end           version.m pass \
  SUPERBLOCKS=1 LOST_END=true TILE_LIVENESS=true
check version_decide_early       version.m "decide re-tags a bank that is not closed" \
  SUPERBLOCKS=1 STREAM_ORDER_DECIDE=false
check version_open_early         version.m "an open trial bank is in its own lane's view only" \
  SUPERBLOCKS=1 HOLD_OPEN=0
check version_open_before_decide version.m "read returns a value other than the stream-order reference" \
  SUPERBLOCKS=1 HOLD_OPEN=1

# Lane pipeline
check lane                       lane_pipeline.m pass
check lane_case                  lane_pipeline.m pass \
  DIRECTED_CASE=true
check lane_case_no_spacing       lane_pipeline.m "two writes meet at the trial bank port" \
  DIRECTED_CASE=true READ_SPACING=false
check lane_no_spacing            lane_pipeline.m "two writes meet at the trial bank port" \
  READ_SPACING=false
check lane_read_first            lane_pipeline.m "hit written later than its bound" \
  STALLED_WRITE_FIRST=false

if [ $failures -ne 0 ]; then
  echo "$failures model check(s) failed"
  exit 1
fi
echo "all model checks passed"
