#!/bin/sh
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  test -e "$file" || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done

# rewrite only on new content, so that make never reruns a stage for a date
sha256sum "$@" >"$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
