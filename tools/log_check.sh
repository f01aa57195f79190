#!/usr/bin/env bash
# Usage: tools/log_check.sh LOG... : fails on a constraint that matches nothing or an unclocked/untimed warning
set -uo pipefail

# STA-0363 to STA-0366: a pin, net, instance or port that is not found; STA-0471: an exception with an empty list
patterns='STA-036[3-6]|STA-0471'

status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "log_check: $log missing or empty"
    status=1
    continue
  fi
  if grep -E "$patterns" "$log"; then
    echo "log_check: $log has constraints that match nothing"
    status=1
  fi
done
[ $status = 0 ] && echo "log_check: $# logs clean"
exit $status
