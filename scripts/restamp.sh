#!/bin/bash
# Sets the time of every committed file that is unchanged in the work tree
# to that of the last commit that changed it. A fresh checkout then leaves
# the flow's databases current where their inputs' content is unchanged,
# since the flow compares file times.
set -euo pipefail
cd "$(dirname "$0")/.."

changed=$(git status --porcelain | cut -c4-)
git log --format='commit %ct' --name-only --no-renames HEAD | awk '
  /^commit / { time = $2; next }
  NF && !($0 in seen) { seen[$0] = time; print time "\t" $0 }' |
while IFS=$'\t' read -r time file; do
  [ -f "$file" ] || continue
  grep -qxF "$file" <<< "$changed" && continue
  touch -d "@$time" "$file"
done
