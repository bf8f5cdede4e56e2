#!/bin/sh
# the slow AHB run and the random run's input digests in Poppy, for one bench description
#   tools/bench_checks.sh slow|slow-bad|digest|digest-bad DESIGN FOLDER [SIGNOFF_BENCH_FOLDER]
set -u
check=$1
design=$2
folder=$3
logs=${4:-}
timeout=${BENCH_CHECKS_TIMEOUT:-600}
mkdir -p "$folder"
files=$(python3 scripts/bench_entry.py --design "$design" --files) || exit 1

simulate() {
  timeout "$timeout" poppy sim --threads 1 --x-initial 0 $files --top pacarana_mp_tb $1 > "$2" 2>&1
}

passed() {
  [ "$1" = 0 ] && [ "$(grep -v '^ *$' "$2" | tail -n 1 | cut -c1-10)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$2"
}

bench_log() {
  found=$(ls "$logs"/bench/run.test=random,seed=1*.log 2>/dev/null | head -n 1)
  if [ -z "$found" ]; then
    echo "$check: no log of the random run in $logs/bench" >&2
    exit 1
  fi
  echo "$found"
}

case $check in
  slow)
    plusargs=$(python3 scripts/bench_entry.py --design "$design" --test ahb_slow) || exit 1
    simulate "$plusargs" "$folder/slow.log"; status=$?
    if passed $status "$folder/slow.log"; then
      grep "^ahb_slow:" "$folder/slow.log"
      echo "slow run passed ($plusargs)"
    else
      grep -m 3 "BENCH FAIL" "$folder/slow.log"
      echo "slow run failed ($plusargs, status $status, see $folder/slow.log)"; exit 1
    fi ;;
  slow-bad)
    # the description with the run's own period left out, as sign-off's bench would run it
    plusargs=$(python3 scripts/bench_entry.py --design "$design" --test ahb_slow --drop period_ns) || exit 1
    simulate "$plusargs" "$folder/slow_bad.log"; status=$?
    if passed $status "$folder/slow_bad.log"; then
      echo "slow run passed without its period ($plusargs), it must fail"; exit 1
    elif grep -q "the run needs the bridge's floor" "$folder/slow_bad.log"; then
      grep -m 1 "BENCH FAIL" "$folder/slow_bad.log"
      echo "slow run refused its description without the period, as it must"
    else
      echo "slow run failed without its period, but not on its period check (see $folder/slow_bad.log)"; exit 1
    fi ;;
  digest)
    reference=$(bench_log)
    plusargs=$(python3 scripts/bench_entry.py --design "$design" --test random) || exit 1
    simulate "$plusargs" "$folder/random.log"; status=$?
    passed $status "$folder/random.log" || { echo "random run failed in Poppy (see $folder/random.log)"; exit 1; }
    python3 scripts/digest_compare.py "$folder/random.log" "$reference" || exit 1
    echo "Poppy and sign-off's bench drove the same inputs ($plusargs)" ;;
  digest-bad)
    # another seed must drive other inputs than sign-off's run of the configured one
    reference=$(bench_log)
    plusargs=$(python3 scripts/bench_entry.py --design "$design" --test random --set seed=2) || exit 1
    simulate "$plusargs" "$folder/random_seed2.log"; status=$?
    passed $status "$folder/random_seed2.log" || { echo "random run of seed 2 failed in Poppy (see $folder/random_seed2.log)"; exit 1; }
    python3 scripts/digest_compare.py --differ "$folder/random_seed2.log" "$reference" || { echo "seed 2 drove the inputs of seed 1"; exit 1; }
    echo "seed 2 drove other inputs than sign-off's seed 1, as it must" ;;
  *)
    echo "unknown check $check" >&2; exit 2 ;;
esac
