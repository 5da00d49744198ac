#!/bin/sh
# Each bad report must make the route gate fail; a listed miss must pass.
cd "$(dirname "$0")/.."
cases=tests/cases/check_route
status=0
for case in bad_slack bad_drc garbled missing; do
  if tclsh scripts/check_route.tcl $cases/$case $cases/pending_empty lvl > /dev/null; then
    echo "check_route case $case: passed, expected a failure"
    status=1
  else
    echo "check_route case $case: failed as expected"
  fi
done
if tclsh scripts/check_route.tcl $cases/bad_slack $cases/pending_slack lvl > /dev/null; then
  echo "check_route case listed slack: passed as expected"
else
  echo "check_route case listed slack: failed, expected a pass"
  status=1
fi
exit $status
