#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# eco_sources.sh    Patched copy of the RTL, model and testbench
# ------------------------------------------------------------------------------
set -euo pipefail

out=${ECO_SRC:-build/eco/src}
rm -rf "$out"
mkdir -p "$out"
cp -r rtl model tb "$out/"

# Every hunk must apply exactly, so a patch that no longer fits the frozen
# files stops the build instead of landing with fuzz.
for patch_file in eco/*.patch; do
    patch -p1 --fuzz=0 --no-backup-if-mismatch --forward --batch -s -d "$out" < "$patch_file"
done

if find "$out" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "eco_sources: rejected hunks in $out" >&2
    exit 1
fi
echo "eco_sources: $(ls eco/*.patch | wc -l) patches applied in $out"
