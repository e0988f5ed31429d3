#!/bin/sh
# Rewrite the stamp only when the content of its inputs changed, so make redoes a stage on content, not dates.
# Two makes may stamp at once, so each writes its own temporary file and renames it into place.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(mktemp "$stamp.XXXXXX")
sha256sum "$@" > "$new"
if [ -f "$stamp" ] && cmp -s "$stamp" "$new"; then
  rm -f "$new"
else
  mv -f "$new" "$stamp"
fi
