#!/bin/sh
# The stamp holds the sum of the items (a file's content, or else the word itself) and is
# rewritten only when that sum changes, so its date moves with the content alone.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sum=$(for item in "$@"; do
  if [ -f "$item" ]; then
    printf 'file %s ' "$item"
    sha256sum < "$item"
  else
    printf 'word %s\n' "$item"
  fi
done | sha256sum | cut -c1-64)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
fi
echo "$stamp"
