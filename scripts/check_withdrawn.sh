#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_withdrawn.sh  No withdrawn SRAM view left in the build
# ----------------------------------------------------------------------
# Exit 0 when clean, 1 on any reference, 2 when the check can't run.
set -uo pipefail

withdrawn="fakeram_256x128"
kit="${KIT_DIR:-build/kit/asap7}"
found=0

report() {
    echo "withdrawn: $1"
    found=1
}

# Kit copy
if [ ! -f "$kit/config.mk" ]; then
    echo "withdrawn: no kit copy in $kit, run make kit first" >&2
    exit 2
fi

while IFS= read -r path; do
    report "$path (file name)"
done < <(find "$kit/" -name "*${withdrawn}*")

while IFS= read -r path; do
    report "$path"
done < <(grep -rlF --exclude='*.gz' "$withdrawn" "$kit/")

while IFS= read -r path; do
    report "$path"
done < <(find "$kit/" -type f -name '*.gz' -print0 | xargs -0 -r -P 6 -n 8 sh -c \
    'for file; do gzip -dc "$file" | grep -qF "$0" && echo "$file"; done' "$withdrawn")

# Flow settings, which must use the kit copy and never the stock platform
for folder in flow constraints tools; do
    [ -d "$folder" ] || continue
    while IFS= read -r line; do
        report "$line"
    done < <(grep -rnF "$withdrawn" "$folder")
    while IFS= read -r line; do
        report "$line (stock platform)"
    done < <(grep -rnE 'FLOW_HOME[)}]?/platforms|/flow/platforms/' "$folder")
done

# Netlists, DEF, LEF and Liberty anywhere else in the build
while IFS= read -r path; do
    case "$path" in
        *.gz) text=$(zcat "$path" | grep -nF "$withdrawn" | head -3) ;;
        *)    text=$(grep -nF "$withdrawn" "$path" | head -3) ;;
    esac
    if [ -n "$text" ]; then
        report "$path: $(echo "$text" | head -1)"
    fi
done < <(find build/ -path "build/${kit#build/}" -prune -o -type f \
    \( -name '*.v' -o -name '*.v.gz' -o -name '*.def' -o -name '*.def.gz' \
       -o -name '*.lef' -o -name '*.lib' -o -name '*.lib.gz' \) -print)

if [ "$found" -ne 0 ]; then
    echo "withdrawn: FAIL, $withdrawn is still referenced"
    exit 1
fi
echo "withdrawn: PASS, no $withdrawn reference in the kit copy, build or flow settings"
