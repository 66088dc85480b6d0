#!/usr/bin/env bash
# ----------------------------------------------------------------------
# sources.sh  Patched copy of the sources for an ECO or a derivative
# ----------------------------------------------------------------------
# sources.sh FOLDER DESIGN_JSON "FOLDERS" PATCH...
# The copy ends read-only, with SOURCES.sha256 naming its patches and the
# checksum of each of its files, which scripts/sources_check.sh compares.
# Its build/ folder, where the bench script writes, is not listed.
set -euo pipefail

out="$1"
design="$2"
folders="$3"
shift 3

if [ -e "$out" ]; then
    chmod -R u+w "$out"
    rm -rf "$out"
fi
mkdir -p "$out"
for folder in $folders; do
    mkdir -p "$out/$(dirname "$folder")"
    cp -r "$folder" "$out/$folder"
done

for patch in "$@"; do
    patch -d "$out" -p1 --forward --no-backup-if-mismatch -s < "$patch"
done
if find "$out" -name '*.rej' | grep -q .; then
    echo "sources: a patch did not apply"
    exit 1
fi

# The bench scripts run from the copy's root
ln -s "$(pwd)/tools" "$out/tools"
python3 - "$design" "$out" <<'SCRIPT'
import json, sys
design, out = sys.argv[1:3]
prefix = out.rstrip("/") + "/"
text = open(design).read().replace(prefix, "")
json.loads(text)
open(f"{out}/design.json", "w").write(text)
SCRIPT

# Patches and checksums, then no more writes
{
    echo "# patches: $*"
    (cd "$out" && find . \( -path ./tools -o -path ./build \) -prune -o -type f ! -name SOURCES.sha256 -print0 \
        | LC_ALL=C sort -z | xargs -0 sha256sum)
} > "$out/SOURCES.sha256"
chmod -R a-w "$out"
echo "sources: $out patched with $*"
