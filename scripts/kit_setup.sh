#!/usr/bin/env bash
# ----------------------------------------------------------------------
# kit_setup.sh  Run-time ASAP7 platform without withdrawn macros
# ----------------------------------------------------------------------
set -euo pipefail

stock="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
kit="${1:-build/kit/asap7}"
withdrawn="fakeram_256x128"

# Fresh copy
mkdir -p "$(dirname "$kit")"
rm -rf "$kit.new" "$kit.old"
cp -a "$stock" "$kit.new"

# Withdrawn views, whatever their kind
find "$kit.new" -name "*${withdrawn}*" -print | sed 's/^/removed /'
find "$kit.new" -name "*${withdrawn}*" -exec rm -rf {} +

# Swap in place, so that a running flow loses the platform only briefly
[ -d "$kit" ] && mv "$kit" "$kit.old"
mv "$kit.new" "$kit"
rm -rf "$kit.old"

echo "kit: $(find "$kit" -type f | wc -l) files in $kit"
