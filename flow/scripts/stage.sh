#!/usr/bin/env bash
# Run a flow stage only when its inputs change
#
# stage.sh NAME STAMP_DIR INPUT... -- COMMAND...
# An input is a file or a literal setting. The stage runs when the hash of
# their content differs from the one stamped by its last good run.
set -euo pipefail

name=$1
stamp_dir=$2
shift 2

# Run nothing under make -n, which still runs this script because its
# command line holds $(MAKE), so that a dry run never stamps a stage
if [[ "${MAKEFLAGS:-}" =~ ^[a-zA-Z]*n[a-zA-Z]*( |$) ]]; then
  echo "== $name: dry run, stage not run"
  exit 0
fi

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# Hash file contents by name, and literal settings as text
# Stamps are named without their folder, so that a build folder can be moved.
hash=$(
  for input in "${inputs[@]}"; do
    if [ -f "$input" ]; then
      printf '%s ' "${input#"$stamp_dir"/}"
      sha256sum < "$input"
    else
      printf 'setting %s\n' "$input"
    fi
  done | sha256sum | cut -d' ' -f1
)

stamp=$stamp_dir/$name.sha
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "== $name: inputs unchanged, stage kept"
  exit 0
fi

# Drop the stamp first, so that a failed run is redone next time
mkdir -p "$stamp_dir"
rm -f "$stamp"
echo "== $name: running"
start=$(date +%s)
"$@"
echo "$hash" > "$stamp"
echo "== $name: done in $(( $(date +%s) - start )) s"
