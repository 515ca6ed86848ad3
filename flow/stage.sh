#!/bin/bash
# stage.sh check|save KEY OUTPUT PREVIOUS FILES...
# A stage is up to date when its output exists and the key, a hash of the
# previous stage's key, the stage's own files and STAGE_SETTINGS, is unchanged.
set -euo pipefail
action=$1
key_file=$2
output=$3
previous=$4
shift 4

key=$( {
  if [ "$previous" != "-" ]; then
    cat "$previous"
  fi
  for file in "$@"; do
    case $file in
      # A sign-off configuration's comments, its [frozen] except list and
      # its patience serve the sign-off's checks only, so no stage reruns
      # when the list takes the cells of the ECO round that it follows.
      *.toml)
        echo "$(grep -v -e '^[[:space:]]*#' -e '^except[[:space:]]*=' -e '^patience[[:space:]]*=' "$file" | sha256sum | cut -d' ' -f1)  $file"
        ;;
      *)
        sha256sum "$file"
        ;;
    esac
  done
  echo "${STAGE_SETTINGS:-}"
} | sha256sum | cut -d' ' -f1)

case $action in
  check)
    [ -e "$output" ] && [ -e "$key_file" ] && [ "$(cat "$key_file")" = "$key" ]
    ;;
  save)
    mkdir -p "$(dirname "$key_file")"
    echo "$key" > "$key_file"
    ;;
  *)
    echo "stage.sh: unknown action $action" >&2
    exit 2
    ;;
esac
