#!/bin/bash
# Model checker run

set -u -o pipefail

# Take the checker binary, and for a variant the error that it must report
checker=$1
expected=${2:-}
name=$(basename "$checker" .checker)
log=$checker.log
time_limit=${TIME_LIMIT:-300}

if [ ! -x "$checker" ]; then
  echo "MODEL FAIL $name: no checker binary"
  exit 1
fi

# Run with the time limit
echo "model $name: checking (limit ${time_limit} s)"
start=$(date +%s)
timeout "$time_limit" "$checker" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//; s/ rules fired.*/ rules/')
error=$(grep -E 'Assertion failed|Invariant .* failed|liveness|deadlock' "$log" | grep -v 'further liveness\|remaining liveness\|constraints remaining' | head -1 | sed 's/^[[:space:]]*//; s/ rules fired.*/ rules/')

if [ $status -eq 124 ]; then
  echo "MODEL FAIL $name: time limit of ${time_limit} s reached"
  exit 1
fi
if [ -z "$states" ]; then
  echo "MODEL FAIL $name: no state count in $log (exit status $status)"
  exit 1
fi

# Judge a model
if [ -z "$expected" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "MODEL PASS $name: $states, ${seconds} s"
    exit 0
  fi
  echo "MODEL FAIL $name: ${error:-exit status $status}"
  echo "  trace in $log"
  exit 1
fi

# Judge a variant, which must fail with its own error
if [ $status -ne 0 ] && grep -qF "$expected" "$log"; then
  echo "MODEL PASS $name: fails as expected ($expected), $states"
  exit 0
fi
echo "MODEL FAIL $name: expected the error '$expected', got: ${error:-exit status $status}"
echo "  trace in $log"
exit 1
