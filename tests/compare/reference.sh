#!/usr/bin/env bash
# =============================================================================
# reference.sh : release 2.1 RTL with prefixed module names
# =============================================================================

set -euo pipefail

release=f8e6334
prefix=r21_
out=${1:?usage: reference.sh OUT_FOLDER}
repo=$(cd "$(dirname "$0")/../.." && pwd)

command -v git > /dev/null || { echo "reference: git is not installed" >&2; exit 1; }
git -C "$repo" rev-parse --verify --quiet "$release^{commit}" > /dev/null \
  || { echo "reference: commit $release is not in $repo" >&2; exit 1; }

files=$(git -C "$repo" ls-tree --name-only "$release" rtl/ | grep '\.sv$' || true)
[ -n "$files" ] || { echo "reference: no RTL in $release" >&2; exit 1; }

rm -rf "$out"
mkdir -p "$out/original"

# -----------------------------------------------------------------------------
# Sources of the release
# -----------------------------------------------------------------------------
for path in $files; do
  git -C "$repo" show "$release:$path" > "$out/original/$(basename "$path")"
done

# -----------------------------------------------------------------------------
# Names to prefix
# -----------------------------------------------------------------------------
# Every module and package that the release declares is renamed wherever it
# appears. The kit macro and clock gate models keep their names, so both
# copies share them.
names=$(sed -n -E 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_$]*).*/\2/p' \
  "$out"/original/*.sv | sort -u)
[ -n "$names" ] || { echo "reference: no module found in $release" >&2; exit 1; }

script="$out/rename.sed"
: > "$script"
for name in $names; do
  echo "s/\\b$name\\b/$prefix$name/g" >> "$script"
done

for source in "$out"/original/*.sv; do
  sed -f "$script" "$source" > "$out/$prefix$(basename "$source")"
done

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
left=$(sed -n -E 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_$]*).*/\2/p' \
  "$out"/"$prefix"*.sv | grep -v "^$prefix" || true)
[ -z "$left" ] || { echo "reference: names left without the prefix: $left" >&2; exit 1; }

# package first, as the build of the RTL under test orders it
{
  ls "$out/${prefix}fdeq_pkg.sv"
  ls "$out/$prefix"*.sv | grep -v "/${prefix}fdeq_pkg.sv$"
} > "$out/files.f"

echo "reference: release $release, $(echo "$names" | wc -w) modules and packages renamed with $prefix into $out"
