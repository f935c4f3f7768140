#!/bin/bash
# Usage: stage.sh NAME [--inputs FILE...] -- COMMAND...
# Runs one stage of make signoff and appends its time and peak memory to
# build/stages.tsv. With --inputs, the stage is skipped when it last passed
# on the same committed sources and the same input files (build/stages/NAME.ok),
# so that a run stopped by a session's end goes on from its last finished
# stage. Without, the command always runs: make resumes the flow itself.
set -u
name=$1
shift
inputs=()
if [ "${1:-}" = --inputs ]; then
  shift
  while [ $# -gt 0 ] && [ "$1" != -- ]; do
    inputs+=("$1")
    shift
  done
fi
if [ "${1:-}" != -- ] || [ $# -lt 2 ]; then
  echo "stage.sh: usage: stage.sh NAME [--inputs FILE...] -- COMMAND..." >&2
  exit 2
fi
shift

mkdir -p build/stages
stamp=build/stages/$name.ok
sum=""
if [ ${#inputs[@]} -gt 0 ]; then
  for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
      echo "stage $name: missing input $input" >&2
      printf '%s\t%s\t0\t0\tmissing input\n' "$(date -u +%FT%TZ)" "$name" >> build/stages.tsv
      exit 1
    fi
  done
  sum=$({ git rev-parse HEAD^{tree}; git status --porcelain --untracked-files=no; sha256sum "${inputs[@]}"; } | sha256sum | cut -c1-64)
  if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    echo "stage $name: passed earlier on the same inputs, skipped"
    printf '%s\t%s\t0\t0\tskipped\n' "$(date -u +%FT%TZ)" "$name" >> build/stages.tsv
    exit 0
  fi
  rm -f "$stamp"
fi

echo "stage $name: $*"
measure=$(mktemp)
start=$(date +%s)
/usr/bin/time -f '%M' -o "$measure" "$@"
status=$?
seconds=$(( $(date +%s) - start ))
peak=$(tail -n 1 "$measure")
rm -f "$measure"
[[ $peak =~ ^[0-9]+$ ]] || peak=0
printf '%s\t%s\t%d\t%d\t%s\n' "$(date -u +%FT%TZ)" "$name" "$seconds" $((peak / 1024)) \
  "$([ $status -eq 0 ] && echo passed || echo "failed ($status)")" >> build/stages.tsv
echo "stage $name: $([ $status -eq 0 ] && echo passed || echo failed) in $seconds s, peak $((peak / 1024)) MB"
if [ $status -eq 0 ] && [ -n "$sum" ]; then
  echo "$sum" > "$stamp"
fi
exit $status
