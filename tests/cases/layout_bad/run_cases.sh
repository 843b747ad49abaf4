#!/usr/bin/env bash
# Placement stage on bad inputs
# Every case must stop the stage with its message and name its item. The
# stage runs with the level's own environment, the case's folder in place of
# the level's and the case's constraints.
set -u
level=$1
case_dir=$2
caught=0
missed=0
while IFS=$'\t' read -r name case_level sdc message item; do
  [ "$case_level" = "$level" ] || continue
  log="$case_dir/$name/placed.log"
  start=$SECONDS
  LEVEL_DIR="$case_dir/$name" SDC="$sdc" $PNR flow/scripts/place.tcl >"$log" 2>&1
  status=$?
  error_line=$(grep -m1 -E "^(Error|ERROR).*${message}" "$log")
  if [ "$status" -ne 0 ] && [ -n "$error_line" ] && grep -qE "$item" "$log"; then
    caught=$((caught + 1))
    echo "bad case $level $name: caught in $((SECONDS - start)) s, ${error_line:0:160}"
  else
    missed=$((missed + 1))
    echo "bad case $level $name: MISSED, the stage exited $status; wanted '$message' naming '$item' ($log)"
    grep -m3 -E '^(Error|ERROR)' "$log" | sed 's/^/  | /'
  fi
done <"$case_dir/cases.txt"
echo "bad cases of $level: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
