#!/bin/bash
# Runs one of the project's own checks; a failure passes only where signoff/pending lists its key
# usage: scripts/own_check.sh KEY COMMAND [ARGS...]
key=$1
shift
pending=signoff/pending

if [ ! -r "$pending" ]; then
    echo "own check $key: cannot read $pending"
    exit 2
fi
listed=$(grep -E "^${key}[[:space:]]" "$pending" | head -1)

if "$@"; then
    if [ -n "$listed" ]; then
        echo "own check $key: passes, so its row in $pending must go"
        exit 1
    fi
    echo "own check $key: PASS"
    exit 0
fi

if [ -n "$listed" ]; then
    echo "own check $key: FAIL, listed in $pending: $listed"
    exit 0
fi
echo "own check $key: FAIL, and $pending does not list it"
exit 1
