#!/bin/bash
# Hand-off views of one level and stepping

set -eo pipefail

# Read the arguments
if [ $# -lt 5 ]; then
  echo "usage: scripts/handoff.sh OUT_DIR STEPPING LEVEL STAMP_DIR NAME=SOURCE..." >&2
  exit 2
fi
out=$1 stepping=$2 level=$3 stamps=$4
shift 4

# Check every source first, so that one run names all that is missing
missing=0
for pair in "$@"; do
  source=${pair#*=}
  if [ ! -s "$source" ]; then
    echo "handoff: $stepping $level misses ${pair%%=*}: $source"
    missing=$((missing + 1))
  fi
done
if [ $missing -gt 0 ]; then
  echo "handoff: $stepping $level not written, $missing files missing"
  exit 1
fi

# Note the commit and tree state
commit=$(git rev-parse HEAD 2>/dev/null || echo unknown)
changes=$(git status --porcelain 2>/dev/null | wc -l)
if [ "$changes" -eq 0 ]; then
  tree="clean"
else
  tree="$changes paths differ from the commit (git status --porcelain)"
fi

# Write the views beside OUT_DIR and move them into place whole, so that no
# file of an earlier hand-off stays behind
work=$out.partial
rm -rf "$work"
mkdir -p "$work"
{
  echo "# Ongole-CLE hand-off, stepping $stepping, level $level, written by scripts/handoff.sh"
  echo "# commit $commit, working tree $tree"
  if [ -d "$stamps" ]; then
    # B0's stages stamp as b0_STAGE beside A0's (eco/eco.mk)
    for stamp in $(ls "$stamps" | sort); do
      case $stepping:$stamp in
        B0:b0_*|A0:[!b]*|A0:b[!0]*) echo "# flow stamp $stamp $(cat "$stamps/$stamp")" ;;
      esac
    done
  else
    echo "# flow stamps: none in $stamps"
  fi
  printf 'file\tsha256\tsource\tcommit\n'
} > "$work/manifest.tsv"

# Copy and list each view
root=$(pwd)
for pair in "$@"; do
  name=${pair%%=*}
  source=${pair#*=}
  cp "$source" "$work/$name"
  sum=$(sha256sum "$work/$name" | cut -c1-64)
  if [ "$sum" != "$(sha256sum "$source" | cut -c1-64)" ]; then
    echo "handoff: $stepping $level: $name differs from $source after the copy"
    exit 1
  fi
  printf '%s\t%s\t%s\t%s\n' "$name" "$sum" "${source#$root/}" "$commit" >> "$work/manifest.tsv"
done
rm -rf "$out"
mv "$work" "$out"
echo "handoff: $stepping $level, $# files in $out (commit ${commit:0:12}, working tree $tree)"
