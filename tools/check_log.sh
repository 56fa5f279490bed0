#!/bin/sh
# Stage log checks
# Fails when a constraint matched nothing or a stage reported an error.
set -u

status=0
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "check_log: $log is missing or empty"
        status=1
        continue
    fi
    echo "check_log: reading $log"
    if grep -E '\[WARNING STA-[0-9]+\] .*not found|\[SDC-002\]|SDC-002' "$log"; then
        echo "check_log: $log has a constraint that matches nothing"
        status=1
    fi
    if grep -E '^\[?ERROR' "$log"; then
        echo "check_log: $log has errors"
        status=1
    fi
done
exit $status
