#!/usr/bin/env bash
# Protocol model checks

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/model
threads=${MODEL_THREADS:-4}
limit_seconds=300
failures=0
checks=0

mkdir -p "$out"

# Fail at once without the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done

# Build and run one model, with constants overridden as NAME=VALUE
check() {
  local expect=$1 name=$2 source=$3
  shift 3
  local model=$out/$name.m
  checks=$((checks + 1))

  if [ ! -f "$source" ]; then
    echo "FAIL $name: $source is missing"
    failures=$((failures + 1))
    return
  fi
  cp "$source" "$model"
  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $constant : [a-z0-9]*;/  $constant : $value;/" "$model"
    if ! grep -q "^  $constant : $value;" "$model"; then
      echo "FAIL $name: constant $constant not found in $source"
      failures=$((failures + 1))
      return
    fi
  done

  # Build the verifier for speed over memory, because its final liveness pass
  # runs on one thread whatever the thread count
  echo "== $name: generating the verifier (${*:-constants as written})"
  if ! rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
      --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur failed, see $out/$name.rumur.log"
    failures=$((failures + 1))
    return
  fi

  echo "== $name: compiling"
  if ! cc -O3 -mcx16 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: compile failed, see $out/$name.cc.log"
    failures=$((failures + 1))
    return
  fi

  echo "== $name: checking with $threads threads, limit $limit_seconds s"
  local start end status
  start=$(date +%s.%N)
  timeout "$limit_seconds" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  end=$(date +%s.%N)
  local seconds
  seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
  local explored
  explored=$(grep -E "states, [0-9]+ rules fired" "$out/$name.log" | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    if [ "$expect" = fail ]; then
      failures=$((failures + 1))
      echo "FAIL $name: the earlier rule should deadlock, but no error was found"
      return
    fi
    echo "PASS $name: ${explored:-no summary} (${seconds} s wall)"
    return
  fi

  # An earlier rule must show its counterexample again
  if [ "$expect" = fail ] && [ "$status" -ne 124 ] && grep -qE "[1-9][0-9]* error\(s\) found" "$out/$name.log" \
      && grep -qE "deadlock|liveness" "$out/$name.log"; then
    echo "PASS $name: counterexample found as expected, ${explored:-no summary} (${seconds} s wall)"
    return
  fi

  failures=$((failures + 1))
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within $limit_seconds s"
    return
  fi
  echo "FAIL $name: ${explored:-no summary} (${seconds} s wall)"
  {
    grep -A2 "error trace for the error" "$out/$name.log" | tail -1
    grep -E "violated|not hit" "$out/$name.log"
  } | sed 's/^[[:space:]]*/       /' | head -4
  echo "       trace in $out/$name.log"
}

# Bank pipeline and task graph, rules as specified
check pass bank_pipeline "$here/bank_pipeline.m"
check pass task_graph "$here/task_graph.m"

# Earlier rules, which must still deadlock
check fail bank_pipeline_stop_all "$here/bank_pipeline.m" BANK_STOPS_ALL=true
check fail task_graph_shared_credits "$here/task_graph.m" \
  RESERVE_GRANT_CREDIT=false FORWARD_REGISTER=false GRANT_IN_ENTRY=false TASKS=5 STEPS=10
check fail task_graph_unreturned_errors "$here/task_graph.m" REFUSED_ONLY=true RETURN_ERRORS=false

echo "== $((checks - failures)) of $checks model checks passed"
[ "$failures" -eq 0 ]
