#!/bin/sh
# ============================================================================
# stamp_hash.sh : content hashes of a stage's inputs
# ============================================================================

# A SPEF file is hashed without its *DATE line, because every extraction
# writes a new date and would otherwise remake each stage that reads it.
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: no file $file" >&2
    exit 1
  fi
  case $file in
    *.spef)
      hash=$(grep -v '^\*DATE' "$file" | sha256sum) || exit 1
      echo "${hash%% *}  $file"
      ;;
    *)
      sha256sum "$file" || exit 1
      ;;
  esac
done
