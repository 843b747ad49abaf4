#!/usr/bin/env bash
# Floorplan check on bad layouts
# Every case must make the check exit with a failure and name the check that
# its corruption targets.
set -u
level=$1
case_dir=$2
caught=0
missed=0
while read -r name case_level stage check; do
  [ "$case_level" = "$level" ] || continue
  log="$case_dir/$name.log"
  DEF="$case_dir/$name.def" CHECK_STAGE=$stage LIMITS="signoff/$level.limits.toml" \
    ${OPENROAD:-openroad} -no_init -exit checks/floorplan_check.tcl >"$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "^FAIL $check " "$log"; then
    caught=$((caught + 1))
    echo "bad case $name: caught, $(grep "^FAIL $check " "$log" | cut -c1-110)"
  else
    missed=$((missed + 1))
    echo "bad case $name: MISSED, the check exited $status without FAIL $check"
  fi
done <"$case_dir/cases.txt"
echo "bad cases of $level: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
