#!/bin/bash
# Runs the layout stages in order, each only when the content of its inputs changed.
# usage: flow_stages.sh RESULTS CONFIG LAST STAGE...
# STAGE is name:output:targets:files:settings, lists separated by commas; the output
# defaults to name.odb. A stage's key is the sha256 of the key before it, its files, and
# its settings as CONFIG sets them and as the environment holds them. RESULTS/name.sha256
# keeps the key and the sha256 of the output, so that an output written by other means
# is made again. FLOW_ORFS is the make command that runs the stock flow's targets.
set -euo pipefail

results=$1
config=$2
last=$3
shift 3

setting_lines() {
  awk -v name="$1" '
    continuing { print; continuing = /\\$/; next }
    $0 ~ "^(export +)?" name " *[:?+]?=" { print; continuing = /\\$/ }
  ' "$config"
}

previous=""
rerun=0
for entry in "$@"; do
  IFS=: read -r stage output targets files settings <<<"$entry"
  output=$results/${output:-$stage.odb}
  key=$(
    {
      echo "after $previous"
      echo "threads ${FLOW_THREADS:-}"
      for file in ${files//,/ }; do
        echo "file $file"
        cat "$file"
      done
      for name in ${settings//,/ }; do
        echo "setting $name"
        setting_lines "$name"
        printenv "$name" || true
      done
    } | sha256sum | cut -d' ' -f1
  )
  previous=$key
  stamp=$results/$stage.sha256
  if [ $rerun = 0 ] && [ -f "$output" ] && [ -f "$stamp" ] &&
    [ "$(cat "$stamp")" = "$key $(sha256sum "$output" | cut -d' ' -f1)" ]; then
    echo "stage $stage: unchanged"
  else
    echo "stage $stage: inputs changed, running ${targets//,/ }"
    rm -f "$stamp"
    start=$(date +%s)
    $FLOW_ORFS ${targets//,/ }
    echo "$key $(sha256sum "$output" | cut -d' ' -f1)" >"$stamp"
    echo "stage $stage: done in $(($(date +%s) - start)) s"
    rerun=1
  fi
  if [ "$stage" = "$last" ]; then
    break
  fi
done
