#!/bin/sh
# The stamp holds the digests of its inputs and is rewritten only when one of them changes, so that make
# redoes a stage for a change of content and not for a new date.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
