#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh  Scan shift test of a netlist
# ----------------------------------------------------------------------
# Usage: run.sh NETLIST CHAIN_REPORT OUT_DIR SIMULATE
# SIMULATE runs a file list and a top, and fails on $error.
set -euo pipefail

netlist="$1"
report="$2"
out="$3"
simulate="$4"
kit="${KIT_DIR:-build/kit/asap7}"
mkdir -p "$out"

python3 tests/scan/scan_setup.py "$netlist" "$report" "$out"

# Cell models from the slow Liberty, which holds the same functions as
# the other corners. Clock gates come from icg_model.v.
libs=$(ls "$kit"/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_SS_nldm_*.lib* "$kit"/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*)
if [ ! -s "$out/cells.v" ] || [ "$(ls -t $libs "$out/cells.v" | head -1)" != "$out/cells.v" ]; then
    rm -f "$out/cells.v"
    script=""
    for lib in $libs; do
        case "$lib" in
            *.gz) gzip -dc "$lib" > "$out/$(basename "$lib" .gz)"; lib="$out/$(basename "$lib" .gz)" ;;
        esac
        script="$script read_liberty -ignore_miss_func $lib;"
    done
    yosys -q -p "$script write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1
    rm -f "$out"/*.lib
fi

cat > "$out/files.f" <<LIST
+incdir+$out
$out/cells.v
tests/scan/icg_model.v
$kit/verilog/fakeram_256x64.v
$netlist
tests/scan/scan_tb.sv
LIST

$simulate "$out/files.f" scan_tb
