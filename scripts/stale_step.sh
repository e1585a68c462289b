#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stale_step.sh
# Removes a flow step's result that is older than a file the step reads
# ----------------------------------------------------------------------------
#
# usage: stale_step.sh RESULT FILE...
#
# The stock flow redoes a step whose result is missing, and every step
# after it. A FILE that does not exist stops the build, since the step
# could not have read it.
set -euo pipefail
result=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stale_step: $file, read by $(basename "$result"), does not exist" >&2
    exit 1
  fi
done
[ -e "$result" ] || exit 0
for file in "$@"; do
  if [ "$file" -nt "$result" ]; then
    echo "stale_step: $file is newer than $(basename "$result"): the step is done again"
    rm -f "$result"
    exit 0
  fi
done
