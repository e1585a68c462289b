#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_content_dates.sh
# Exercises content_dates.py and stale_step.sh in a scratch folder
# ----------------------------------------------------------------------------
#
# Each case prints PASS or FAIL; the script fails if any case fails. The
# last two cases feed each script a bad input that it must refuse.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work"
failed=0
check() {  # name, then a command that must succeed
  local name=$1
  shift
  if "$@"; then echo "PASS  $name"; else echo "FAIL  $name"; failed=1; fi
}
date_of() { stat -c %Y "$1"; }

mkdir -p src build
echo one > src/a.txt
echo two > src/b.txt
touch -d '2026-01-01 00:00:00' src/a.txt src/b.txt
python3 "$here/content_dates.py" build/manifest.tsv > /dev/null
first=$(date_of src/a.txt)
# a new checkout: same content, new dates; one file with new content
touch src/a.txt src/b.txt
echo three > src/b.txt
python3 "$here/content_dates.py" build/manifest.tsv > /dev/null
check "unchanged content gets its first date back" test "$(date_of src/a.txt)" = "$first"
check "changed content keeps its new date" test "$(date_of src/b.txt)" -gt "$first"
check "the manifest holds the new content" grep -q "$(sha256sum src/b.txt | cut -d' ' -f1)" build/manifest.tsv

# a result older than a file that its step reads goes, a newer one stays
touch -d '2026-01-02 00:00:00' result.odb
"$here/stale_step.sh" result.odb src/a.txt > /dev/null
check "a result newer than its hooks stays" test -e result.odb
"$here/stale_step.sh" result.odb src/a.txt src/b.txt > /dev/null
check "a result older than a hook goes" test ! -e result.odb

# bad inputs
echo "not a manifest line" >> build/manifest.tsv
check "an unreadable manifest line stops content_dates.py" \
  bash -c "! python3 '$here/content_dates.py' build/manifest.tsv 2> /dev/null"
touch result.odb
check "a missing hook stops stale_step.sh" \
  bash -c "! '$here/stale_step.sh' result.odb src/missing.tcl 2> /dev/null"
exit $failed
