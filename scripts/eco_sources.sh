#!/bin/sh
# Usage: eco_sources.sh DIR PATCH...
# Copies rtl/, model/ and tb/ to DIR and applies each patch there with no fuzz.
set -eu
dir=$1
shift
rm -rf "$dir"
mkdir -p "$dir"
cp -r rtl model tb "$dir"/
for patch in "$@"; do
    patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$dir" < "$patch"
done
( cd "$dir" && find rtl model tb -type f | LC_ALL=C sort | xargs sha256sum ) > "$dir/applied.txt"
