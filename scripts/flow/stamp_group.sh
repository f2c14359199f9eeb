#!/usr/bin/env bash
# Writes STAMP with one checksum over the content of every FILE given, and
# only when that checksum changed. A stage that reads several sources depends
# on the group's stamp alone, so that the stage's rule may set the stamp's
# date back once it has found its output unchanged (see the synthesis rule in
# the Makefile); a source's own stamp under build/stamps is shared by other
# stages and is never set back.
set -euo pipefail
stamp=$1
shift
sum=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [[ ! -f $stamp || "$(cat "$stamp")" != "$sum" ]]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$sum" > "$stamp"
fi
