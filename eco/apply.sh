#!/usr/bin/env bash
# Patched copy for the freeze ECO
set -euo pipefail
cd "$(dirname "$0")/.."

# ECO_SRC moves the copy, for a scratch build
dest=${ECO_SRC:-build/eco/src}
# flow/config.mk is the flow settings that design.json names; the ECO's
# synthesis includes it (eco/config.mk).
sources=(rtl tb model tests doc design.json constraints flow/config.mk)

for source in "${sources[@]}"; do
    if [ ! -e "$source" ]; then
        echo "apply.sh: $source is missing; run from a checkout of the project" >&2
        exit 1
    fi
done
command -v patch >/dev/null || { echo "apply.sh: patch is not installed" >&2; exit 1; }

# Copy the sources, without Python caches
# ECO_FROM takes them from a commit instead of the working tree, so that
# the patches can be applied while their files have local edits.
rm -rf "$dest"
mkdir -p "$dest"
if [ -n "${ECO_FROM:-}" ]; then
    git archive "$ECO_FROM" "${sources[@]}" | tar -xf - -C "$dest"
    echo "apply.sh: copied ${sources[*]} of $ECO_FROM to $dest"
else
    tar -cf - --exclude=__pycache__ --exclude='*.pyc' "${sources[@]}" | tar -xf - -C "$dest"
    echo "apply.sh: copied ${sources[*]} to $dest"
fi

# Apply every patch in name order
shopt -s nullglob
export LC_ALL=C
patches=(eco/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
    echo "apply.sh: no eco/*.patch found" >&2
    exit 1
fi
for file in "${patches[@]}"; do
    echo "apply.sh: applying $file"
    if ! patch -p1 --no-backup-if-mismatch --batch --fuzz=0 -d "$dest" < "$file"; then
        echo "apply.sh: FAILED: $file does not apply to $dest (see the messages above and any .rej files)" >&2
        exit 1
    fi
done

echo "apply.sh: $dest is ready, with ${#patches[@]} patch(es): ${patches[*]}"
