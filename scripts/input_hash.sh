#!/bin/sh
# usage: input_hash.sh STAMP WORD...
# A word with '=' is a setting and is hashed as text; any other word must be a readable file.
# STAMP is rewritten only when the hash changes, so make reruns a stage by content.
set -eu
stamp=$1
shift
for word in "$@"; do
  case $word in
    *=*) ;;
    *)
      if [ ! -f "$word" ]; then
        echo "input_hash: missing input $word" >&2
        exit 1
      fi
      ;;
  esac
done
digest=$(
  for word in "$@"; do
    case $word in
      *=*) printf 'setting %s\n' "$word" ;;
      *) printf '%s %s\n' "$(sha256sum < "$word" | cut -d' ' -f1)" "$word" ;;
    esac
  done | sha256sum | cut -d' ' -f1
)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
