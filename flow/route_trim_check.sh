#!/bin/bash
# Check of flow/route_trim.c: the test load of flow/route_trim_case.c, run with the library preloaded and
# a trim every second, must hand back at least half of what it held after its frees, and the library's log
# must record the call.
#   route_trim_check.sh LIB CASE WORK_DIR [PERCENT]
# PERCENT is ROUTE_TRIM_PERCENT for the run (101 by default: always trim); 0 gives a run that never trims,
# on which the check must fail.
set -u
lib=$1 case_program=$2 work=$3 percent=${4:-101}
mkdir -p "$work"
log=$work/route_trim_case_$percent.log
rm -f "$log"
out=$(ROUTE_TRIM_PROGRAM=$(basename "$case_program") ROUTE_TRIM_SECONDS=1 ROUTE_TRIM_PERCENT=$percent \
  ROUTE_TRIM_LOG=$log LD_PRELOAD=$(realpath "$lib") "$case_program" 3) || { echo "route-trim: the test load failed"; exit 1; }
echo "$out"
read -r freed waited < <(echo "$out" | sed -n 's/^route_trim_case: resident \([0-9]*\) MB after the frees, \([0-9]*\) MB after .*/\1 \2/p')
[ -n "${freed:-}" ] && [ -n "${waited:-}" ] || { echo "route-trim: the test load printed no resident memory"; exit 1; }
[ -f "$log" ] && grep -q "^..:..:.. route_trim: pid" "$log" || { echo "route-trim: the library did not start its thread"; exit 1; }
grep -q "malloc_trim returned" "$log" || { echo "route-trim: no trim in $log"; exit 1; }
[ $((waited * 2)) -le "$freed" ] || { echo "route-trim: resident $freed MB after the frees, $waited MB after the wait: less than half handed back"; exit 1; }
echo "route-trim: resident $freed MB after the frees, $waited MB after the trims; $(grep -c 'malloc_trim returned' "$log") trims logged"
