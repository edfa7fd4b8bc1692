#!/bin/sh
# Rewrite STAMP only when the settings on stdin or the content of the input files change
stamp=$1
shift
{
  cat
  sha256sum "$@"
} > "$stamp.new" || { rm -f "$stamp.new"; exit 1; }
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
