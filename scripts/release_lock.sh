#!/bin/bash
# =============================================================================
# release_lock.sh : lock folder of an earlier release
# =============================================================================

# Usage: scripts/release_lock.sh COMMIT FOLDER
# Releases before 3.0 carry their own die-area goal, so they are compared
# with a lock folder made from their own commit: its limits files and its
# testbench, which equals the testbench locked for it. FOLDER is emptied.
set -euo pipefail

commit=$1
folder=$2

git rev-parse --verify --quiet "$commit^{commit}" > /dev/null || { echo "release_lock: no commit $commit" >&2; exit 1; }
limits=$(git ls-tree --name-only "$commit" signoff/ | grep '\.limits\.toml$' || true)
[ -n "$limits" ] || { echo "release_lock: $commit has no limits files" >&2; exit 1; }

rm -rf "$folder"
mkdir -p "$folder"
git archive "$commit" $limits tb | tar -x -C "$folder"
rm -f "$folder/tb/pending"
echo "release_lock: $folder holds $(echo $limits | wc -w) limits files and tb/ of $(git rev-parse --short "$commit")"
