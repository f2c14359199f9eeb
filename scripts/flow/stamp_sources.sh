#!/usr/bin/env bash
# Writes build/stamps/FILE.sha256 for each FILE given, with the file's
# checksum, and only when the content changed, so that the stamp's date
# moves with the content and not with the checkout.
set -euo pipefail
for file in "$@"; do
  stamp=build/stamps/$file.sha256
  sum=$(sha256sum "$file")
  if [[ ! -f $stamp || "$(cat "$stamp")" != "$sum" ]]; then
    mkdir -p "$(dirname "$stamp")"
    printf '%s\n' "$sum" > "$stamp"
  fi
done
