#!/bin/bash
# Give each committed, unmodified file the time of the last commit that changed
# it, unless it is dated earlier already. Dates only move back, so that a
# result made from a file's present content before its commit stays current.
set -euo pipefail
cd "$(dirname "$0")/.."
git rev-parse --git-dir >/dev/null 2>&1 || exit 0

declare -A modified
while IFS= read -r line; do
  modified["${line:3}"]=1
done < <(git status --porcelain --untracked-files=no)

declare -A seen
count=0
stamp=
while IFS= read -r line; do
  if [[ $line =~ ^@([0-9]+)$ ]]; then
    stamp=${BASH_REMATCH[1]}
  elif [[ -n $line && -z ${seen[$line]:-} ]]; then
    seen[$line]=1
    if [[ -f $line && -z ${modified[$line]:-} ]] && (( $(stat -c %Y "$line") > stamp )); then
      touch -m -d "@$stamp" "$line"
      count=$((count + 1))
    fi
  fi
done < <(git log --format=@%ct --name-only HEAD)
echo "$count files dated"
