#!/usr/bin/env bash
# Content stamp of a flow stage
# The stamp is rewritten only when the hash of the files' contents and the
# words changes, so that make reruns a stage on new content and never on a
# new date alone.
set -euo pipefail

stamp=$1
shift
files=()
words=()
while (($#)); do
  if [[ $1 == -- ]]; then
    shift
    words=("$@")
    break
  fi
  files+=("$1")
  shift
done

# Hash names and contents, then the words
hash=$(
  {
    for file in "${files[@]}"; do
      printf 'file %s\n' "$file"
      sha256sum <"$file"
    done
    for word in "${words[@]}"; do
      printf 'word %s\n' "$word"
    done
  } | sha256sum | cut -d' ' -f1
)

# Keep the old stamp when nothing changed
if [[ -f $stamp && $(<"$stamp") == "$hash" ]]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" >"$stamp.partial"
mv "$stamp.partial" "$stamp"
echo "stamp: $(basename "$stamp") has new inputs"
