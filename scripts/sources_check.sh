#!/usr/bin/env bash
# ----------------------------------------------------------------------
# sources_check.sh  Is a patched copy of the sources the one it names?
# ----------------------------------------------------------------------
# sources_check.sh FOLDER PATCH...
# Passes when FOLDER/SOURCES.sha256, written by flow_eco1/sources.sh,
# names exactly PATCH... and every file of the copy has the checksum
# that it lists, with no file missing and none added. The copy's build/
# folder, where its bench script writes, and the tools link are not
# sources and are left out. Stages that read the copy run it first, and
# the sign-off of pse4 before and after.
set -uo pipefail

out="$1"
shift
manifest="$out/SOURCES.sha256"

fail() {
    echo "sources_check: $out: $*"
    exit 1
}

[ -f "$manifest" ] || fail "no SOURCES.sha256, the copy was not made by flow_eco1/sources.sh"
named=$(sed -n '1s/^# patches: //p' "$manifest")
[ "$named" = "$*" ] || fail "holds the patches \"$named\", not \"$*\""

actual=$(cd "$out" && find . \( -path ./tools -o -path ./build \) -prune -o -type f ! -name SOURCES.sha256 -print0 \
    | LC_ALL=C sort -z | xargs -0 sha256sum)
listed=$(sed 1d "$manifest")
if [ "$actual" != "$listed" ]; then
    diff <(echo "$listed") <(echo "$actual") | sed -n 's/^[<>] *[0-9a-f]*  //p' | sort -u | head -20 \
        | sed 's/^/sources_check: changed, added or missing: /'
    fail "files differ from SOURCES.sha256"
fi
echo "sources_check: $out holds the $(echo "$listed" | wc -l) files of its patches, unchanged"
