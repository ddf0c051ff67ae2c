#!/bin/sh
# Reference model checks

cd "$(dirname "$0")/.." || exit 1
export PYTHONDONTWRITEBYTECODE=1

status=0
python3 -m model.schedule || status=1
python3 -m model.scenarios || status=1

if [ "$status" -eq 0 ]; then
    echo "model checks: PASS"
else
    echo "model checks: FAIL"
fi
exit "$status"
