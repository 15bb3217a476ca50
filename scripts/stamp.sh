#!/usr/bin/env bash
# Stage input stamp
set -euo pipefail

stamp="$1"
shift
mkdir -p "$(dirname "$stamp")"

# check inputs
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done

# Rewrite the stamp only when the digest changes, so that make reruns a stage
# for new content and never for a new date alone.
digest="$(sha256sum "$@" | sha256sum | cut -d' ' -f1)"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
  echo "stamp: $(basename "$stamp" .hash) inputs changed"
fi
