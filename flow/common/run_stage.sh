#!/bin/sh
# Run a flow stage only when the content of its inputs has changed.
# usage: run_stage.sh STAMP OUTPUT INPUT... -- COMMAND...
set -eu

stamp=$1
output=$2
shift 2

inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "run_stage: input $1 is missing" >&2
    exit 1
  fi
  inputs="$inputs $1"
  shift
done
if [ $# -lt 2 ]; then
  echo "run_stage: no command after --" >&2
  exit 1
fi
shift

# file names and contents, and the settings that reach the stage from outside
hash=$( (for file in $inputs; do echo "$file"; cat "$file"; done; echo "${STAGE_SETTINGS:-}") | sha256sum | cut -d ' ' -f 1)

name=$(basename "$stamp" .stamp)
if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: inputs unchanged, $output kept"
  exit 0
fi

rm -f "$stamp"
"$@"
if [ ! -f "$output" ]; then
  echo "run_stage: $name left no $output" >&2
  exit 1
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
