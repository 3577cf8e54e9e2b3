#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../build/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_SECONDS:-300}
mkdir -p "$build"

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt package rumur, gcc, coreutils)"
    exit 1
  fi
done

failures=0

# A variant is the model with some constants changed. "pass" expects no error,
# any other expectation is the text of the property that must fail, which shows
# that the rule or fabric assumption of that variant is needed.
check() {
  local model=$1 variant=$2 expect=$3
  shift 3
  local name=${model}_$variant
  local source=$build/$name.m
  cp "$here/$model.m" "$source"
  for setting in "$@"; do
    local key=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q "^  $key: " "$source"; then
      echo "FAIL $name: no constant $key"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$source"
  done

  if ! rumur --threads "$threads" --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
     || ! gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.gcc.log" 2>&1; then
    echo "FAIL $name: does not build (see $build/$name.rumur.log, $build/$name.gcc.log)"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      echo "PASS $name: $states, ${seconds} s"
    else
      echo "FAIL $name: $(grep -m1 -E 'failed|error|deadlock' "$build/$name.log")"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
      echo "PASS $name: counterexample as expected ($expect), ${seconds} s"
    else
      echo "FAIL $name: expected a counterexample for \"$expect\", got: $(grep -m1 -E 'failed|error|No error' "$build/$name.log")"
      failures=$((failures + 1))
    fi
  fi
}

# DESCRIPTOR PROTOCOL
check descriptor_protocol ordered_posted pass
check descriptor_protocol ordered_hold pass HOLD=true
check descriptor_protocol ordered_early_posted "firmware restarted the channel with a write still on its way" \
  EARLY_RESPONSE=true
check descriptor_protocol interleaved_hold pass ORDERED=false HOLD=true
check descriptor_protocol three_posted pass CHANNELS=1 SLOTS=3 QUEUE=3 FABRIC_DEPTH=4
check descriptor_protocol three_interleaved_hold pass CHANNELS=1 SLOTS=3 QUEUE=3 FABRIC_DEPTH=4 \
  ORDERED=false HOLD=true
check descriptor_protocol interleaved_posted "record visible only after its page data" \
  ORDERED=false WRITE_ERRORS=false
check descriptor_protocol interleaved_early_hold "record visible only after its page data" \
  ORDERED=false HOLD=true EARLY_RESPONSE=true WRITE_ERRORS=false
check descriptor_protocol reuse_on_done "firmware rewrote the descriptor whose NEXT the engine still reads" \
  KEEP_LAST=false WRITE_ERRORS=false
check descriptor_protocol early_record "firmware rewrote a descriptor that still gets a write" \
  RECORD_AFTER_RESPONSES=false

# DESCRIPTOR PIPELINE
if [ -f "$here/descriptor_pipeline.m" ]; then
  check descriptor_pipeline posted pass
  check descriptor_pipeline hold pass HOLD=true
  check descriptor_pipeline doorbell_bypass pass AVAIL_BYPASS=true
  check descriptor_pipeline deeper pass IN_FLIGHT=3 CACHE_SLOTS=3 QUEUE_DEPTH=2
  check descriptor_pipeline flag_at_data "engine followed an unlinked NEXT" SAMPLE_AT_DATA=true
  check descriptor_pipeline completion_on_arrival "records written out of list order" IN_ORDER_WRITER=false
else
  echo "FAIL descriptor_pipeline: model missing"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "MODEL FAIL: $failures check(s)"
  exit 1
fi
echo "MODEL PASS"
