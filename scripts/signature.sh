#!/usr/bin/env bash
set -euo pipefail

# ARGUMENTS
# The signature file, the make settings that the stage reads as one text, then its input files
signature=$1
settings=$2
shift 2

# CONTENT
# Paths are kept relative to the checkout, so that a clone elsewhere gives the same content.
present=()
missing=""
for input in "$@"; do
  input=${input#"$PWD"/}
  if [[ -f $input ]]; then
    present+=("$input")
  else
    missing+="missing  $input"$'\n'
    echo "signature: $input does not exist" >&2
  fi
done
content=$(
  if [[ ${#present[@]} -gt 0 ]]; then sha256sum -- "${present[@]}"; fi
  printf '%s' "$missing"
  printf '%s' "$settings" | sha256sum | sed 's/ -$/ make settings/'
)

# REWRITE ON CHANGE
# The date of the file is what make compares, so an unchanged content keeps the old file.
mkdir -p "$(dirname "$signature")"
if [[ ! -f $signature || "$(< "$signature")" != "$content" ]]; then
  printf '%s\n' "$content" > "$signature.$$"
  mv "$signature.$$" "$signature"
fi
echo "$signature"
