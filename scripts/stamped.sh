#!/usr/bin/env bash
# ----------------------------------------------------------------------
# stamped.sh  Run a build step when its inputs' content changed
# ----------------------------------------------------------------------
# stamped.sh STAMP OUTPUT "INPUTS" COMMAND...
# INPUTS are files or folders. The stamp holds the SHA-256 of their
# contents and of the command, and is written only when the command
# succeeds, so a failed step runs again.
set -euo pipefail

stamp="$1"
output="$2"
inputs="$3"
shift 3

digest() {
    local item
    for item in $inputs; do
        if [ -d "$item" ]; then
            find -L "$item" -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum
        elif [ -e "$item" ]; then
            sha256sum "$item"
        else
            echo "missing $item"
        fi
    done
    printf '%s\n' "$*"
}

new=$(digest "$@" | sha256sum | cut -d' ' -f1)
if [ -e "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
    echo "$(basename "$output"): up to date"
    exit 0
fi

rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$new" > "$stamp"
