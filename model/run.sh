#!/bin/sh
# Model checks of the message protocol and the training pipeline.
# With no arguments the standard set runs; with arguments each file named is
# checked and must pass.
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD_DIR:-$model_dir/../build/model}
mkdir -p "$build_dir" || exit 1
build_dir=$(cd "$build_dir" && pwd)
threads=4
time_limit=300
failures=0

fail() {
  echo "FAIL $1: $2"
  failures=$((failures + 1))
}

# copy a model and set constants, given as NAME=VALUE; each must match exactly one line
derive() {
  source=$1
  name=$2
  shift 2
  cp "$source" "$build_dir/$name.m" || return 1
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    matches=$(grep -c "^  $constant: .*;" "$build_dir/$name.m")
    if [ "$matches" != 1 ]; then
      echo "constant $constant found $matches times in $source"
      return 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build_dir/$name.m" || return 1
  done
}

# every line of the checker's output must be one of its known forms
unparsed_lines() {
  awk '
    /^The following is the error trace/ { trace = 1 }
    trace { if (/^End of the error trace\.$/) trace = 0; next }
    /^$/ || /^=+$/ || /^-+$/ { next }
    /^(Memory usage|Progress Report|Status|State Space Explored):$/ { next }
    /^\t\* The size of each state is [0-9]+ bits \(rounded up to [0-9]+ bytes\)\.$/ { next }
    /^\t\* The size of the hash table is [0-9]+ slots\.$/ { next }
    /^\t thread [0-9]+: [0-9]+ states explored in [0-9]+s, with [0-9]+ rules fired and [0-9]+ states in the queue\.$/ { next }
    /^\tcover "[^"]*" (hit [0-9]+ times|not hit)$/ { next }
    /^\tNo error found\.$/ { next }
    /^\t[0-9]+ error\(s\) found\.$/ { next }
    /^\t[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$/ { next }
    { print }
  ' "$1"
}

# check NAME EXPECTED: EXPECTED is pass, or the message of the property that must fail
check() {
  name=$1
  expected=$2
  log=$build_dir/$name.log
  rm -f "$build_dir/$name.c" "$build_dir/$name" "$log"

  if ! rumur --threads $threads --deadlock-detection stuttering \
      --output "$build_dir/$name.c" "$build_dir/$name.m" > "$build_dir/$name.rumur.log" 2>&1; then
    fail "$name" "model does not translate, see $build_dir/$name.rumur.log"
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
      > "$build_dir/$name.cc.log" 2>&1; then
    fail "$name" "checker does not compile, see $build_dir/$name.cc.log"
    return
  fi

  timeout $time_limit "$build_dir/$name" > "$log" 2>&1
  status=$?
  if [ $status = 124 ]; then
    fail "$name" "time-out after $time_limit s"
    return
  fi
  unparsed=$(unparsed_lines "$log" | head -n 3)
  if [ -n "$unparsed" ]; then
    fail "$name" "unexpected output in $log: $unparsed"
    return
  fi
  explored=$(awk '/^\t[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$/ { print $1 " states in " $7 }' "$log" | tr -d .)
  if [ -z "$explored" ]; then
    fail "$name" "no summary in $log (exit status $status)"
    return
  fi
  failed=$(awk '/^The following is the error trace/ { getline; getline; sub(/^\t/, ""); print; exit }' "$log")
  missed=$(awk '/^\tcover "[^"]*" not hit$/ { sub(/^\t/, ""); print }' "$log")

  if [ "$expected" = pass ]; then
    if [ -n "$missed" ]; then
      fail "$name" "$missed"
      return
    fi
    if [ $status != 0 ] || ! grep -q 'No error found\.$' "$log"; then
      fail "$name" "${failed:-exit status $status}, see $log"
      return
    fi
    echo "PASS $name: $explored"
  else
    if [ $status = 0 ]; then
      fail "$name" "no error found, but \"$expected\" must fail"
      return
    fi
    case $failed in
      *"$expected"*)
        echo "PASS $name: fails as it must ($failed) after $explored" ;;
      *)
        fail "$name" "\"$expected\" must fail, found: ${failed:-exit status $status}, see $log" ;;
    esac
  fi
}

# run NAME EXPECTED MODEL [NAME=VALUE...]
run() {
  name=$1
  expected=$2
  source=$3
  shift 3
  if derive "$source" "$name" "$@"; then
    check "$name" "$expected"
  else
    fail "$name" "cannot derive from $source"
  fi
}

if [ $# -gt 0 ]; then
  for file in "$@"; do
    run "$(basename "$file" .m)" pass "$file"
  done
else
  messages=$model_dir/pmp_messages.m
  pipeline=$model_dir/pmp_pipeline.m

  run messages_two_entries pass "$messages"
  run messages_one_entry pass "$messages" ENTRIES=1 LINES=1 REQUESTS=4
  run messages_pending_at_lookup "stale line forwarded" "$messages" \
    ENTRIES=1 LINES=1 REQUESTS=3 PENDING_OVER_WINDOW=false
  run messages_payload_at_send "line sent with another request's payload" "$messages" \
    ENTRIES=1 LINES=1 REQUESTS=3 PAYLOAD_WITH_LINE=false
  run messages_no_retirement_hold "two no-data responses in one cycle" "$messages" \
    ENTRIES=1 LINES=1 REQUESTS=3 HOLD_RETIREMENT_FOR_NODATA=false

  run pipeline pass "$pipeline"
  run pipeline_no_previous_hold "prediction misses a training" "$pipeline" \
    HOLD_PREVIOUS_TRAINING=false
  run pipeline_no_queue_write_forward "held values follow the tables" "$pipeline" \
    FORWARD_TO_QUEUE_WRITE=false
fi

if [ $failures != 0 ]; then
  echo "$failures model check(s) failed"
  exit 1
fi
echo "all model checks passed"
