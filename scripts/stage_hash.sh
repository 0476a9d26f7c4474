#!/bin/sh
# Rewrite a stage's input stamp only when the content of its inputs changed,
# so that make reruns a stage on content, not on file dates.
set -eu

stamp=$1
shift

mkdir -p "$(dirname "$stamp")"
new=$(for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
  exit 0
fi
echo "$new" > "$stamp"
