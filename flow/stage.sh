#!/bin/sh
# usage: stage.sh STAMP INPUT... -- COMMAND...
# Runs COMMAND unless the stamp holds the hash of every input's content and of the
# command itself, so a stage is redone when what it reads changes, not its date.
set -eu
stamp=$1
shift
inputs=""
while [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift

for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "stage: missing input $file" >&2
    exit 1
  fi
done
hash=$( { sha256sum $inputs; echo "$*"; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage: $(basename "$stamp" .hash) is up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$hash" > "$stamp"
