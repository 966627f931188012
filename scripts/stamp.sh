#!/bin/sh
# Content stamp of a stage's inputs

# Rewrite the stamp only when the inputs' content differs, so make reruns a
# stage after a real change and not after a fresh checkout's new dates.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sum=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
