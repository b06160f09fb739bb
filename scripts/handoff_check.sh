#!/usr/bin/env bash
# Hand-off views check
set -uo pipefail

views_dir=${1:?usage: handoff_check.sh VIEWS_DIR FILE...}
shift
manifest=$views_dir/MANIFEST.txt
failures=0

# Check that every view is there and not empty
for file in "$@"; do
  if [ ! -s "$views_dir/$file" ]; then
    echo "views: $file is missing or empty"
    failures=$((failures + 1))
  fi
done

# Check each view against its manifest line
if [ ! -s "$manifest" ]; then
  echo "views: MANIFEST.txt is missing or empty"
  exit 1
fi
for file in "$@"; do
  line=$(awk -v name="$file" '$1 == name' "$manifest")
  if [ -z "$line" ]; then
    echo "views: $file is not in MANIFEST.txt"
    failures=$((failures + 1))
    continue
  fi
  read -r _ size sum <<< "$line"
  if [ -f "$views_dir/$file" ] && [ "$(stat -L -c %s "$views_dir/$file")" = "$size" ] \
    && [ "$(sha256sum "$views_dir/$file" | cut -d' ' -f1)" = "$sum" ]; then
    continue
  fi
  echo "views: $file differs from its MANIFEST.txt line"
  failures=$((failures + 1))
done
listed=$(wc -l < "$manifest")
if [ "$listed" -ne $# ]; then
  echo "views: MANIFEST.txt lists $listed files, not $#"
  failures=$((failures + 1))
fi

if [ "$failures" -gt 0 ]; then
  echo "views: FAIL, $failures problems in $views_dir"
  exit 1
fi
echo "views: PASS, $# views in $views_dir match MANIFEST.txt"
