#!/usr/bin/env bash
# ==============================================================================
# stage.sh
# ECO stage reuse keyed on input content
# ==============================================================================

# A stage runs again only when the content of one of its inputs, or its
# command, differs from the last run that finished. Its outputs are checked
# after the run, and a stage that leaves one out fails.
#
#   stage.sh KEY_FILE "OUTPUTS" "INPUTS" COMMAND...

set -euo pipefail
export LC_ALL=C

key_file=$1
outputs=$2
inputs=$3
shift 3

for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "stage: input $file is missing" >&2
    exit 1
  fi
done

key=$( { sha256sum $inputs; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)

complete=1
for file in $outputs; do
  [ -f "$file" ] || complete=0
done
if [ $complete = 1 ] && [ -f "$key_file" ] && [ "$(cat "$key_file")" = "$key" ]; then
  echo "stage: $(basename "$key_file" .key) reused"
  exit 0
fi

rm -f "$key_file"
mkdir -p "$(dirname "$key_file")"
# Wall time and peak memory of each stage that runs go to stage_times.txt
# beside the keys.
python3 "$(dirname "$0")/measure.py" "$(basename "$key_file" .key)" \
  "$(dirname "$key_file")/stage_times.txt" "$@"

for file in $outputs; do
  if [ ! -f "$file" ]; then
    echo "stage: $(basename "$key_file" .key) did not write $file" >&2
    exit 1
  fi
done
echo "$key" > "$key_file"
