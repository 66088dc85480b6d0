#!/bin/bash
# ---------------------------------------------------------------------
# run.sh  Builds and runs every testbench run in both simulators
# ---------------------------------------------------------------------
#
# tb/run.sh [all|verilator|four-state] [name filter]
#
# The four-state simulator's command is in tools/bench_run.sh.

set -u
cd "$(dirname "$0")/.."

which=${1:-all}
filter=${2:-}
out=build/tb
mkdir -p $out/logs

# Run-time copies of the kit models. The kit's RAM model ORs a write into
# the old word, so the copy writes the word instead.
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  $kit/fakeram_256x64.v > $out/fakeram_256x64.v
if ! grep -q 'mem\[addr_in\] <= wd_in;' $out/fakeram_256x64.v; then
  echo "run.sh: the RAM model was not corrected"
  exit 1
fi

# The clock gate's delayed pins are driven by timing checks only, so the
# copy ties them to the pins and drops the specify block.
cells=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  awk '/^`ifdef _udp_def_altos_latch_$/,/^`endif/' $cells
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' $cells |
    sed -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' -e '/specify/,/endspecify/d' \
        -e 's/wire delayed_ENA, delayed_SE, delayed_CLK;/wire delayed_ENA = ENA;\n\twire delayed_SE = SE;\n\twire delayed_CLK = CLK;/'
} > $out/ICGx1_ASAP7_75t_L.v
if ! grep -q 'module ICGx1_ASAP7_75t_L' $out/ICGx1_ASAP7_75t_L.v; then
  echo "run.sh: no clock gate model"
  exit 1
fi

# Sources and runs from the design description
if [ -f design.json ]; then
  description=design.json
else
  description=tb/bench.json
fi
python3 - "$description" > $out/sources.txt <<'EOF'
import json, sys
data = json.load(open(sys.argv[1]))
bench = data.get("bench", data)
rtl = data.get("files") or []
print(" ".join(rtl))
print(" ".join(bench["files"]))
for entry in bench["plusargs"]:
    print(entry)
EOF
rtl=$(sed -n 1p $out/sources.txt)
bench=$(sed -n 2p $out/sources.txt)
if [ -z "$rtl" ]; then
  rtl=$(ls rtl/*.sv)
fi
mapfile -t runs < <(sed -n '3,$p' $out/sources.txt)
models="$out/fakeram_256x64.v $out/ICGx1_ASAP7_75t_L.v"
printf '%s\n' $models $rtl $bench > $out/files.f

failures=0
passes=0

# Judge a log: the bench's last line is BENCH PASS and nothing failed
judge() {
  local name=$1 log=$2 status=$3 last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passes=$((passes + 1))
    printf '  %-34s pass  %6.1f s\n' "$name" "$4"
  else
    failures=$((failures + 1))
    printf '  %-34s FAIL  %6.1f s  %s\n' "$name" "$4" \
      "$(grep -m1 'BENCH FAIL' "$log" || echo "exit $status: $last")"
  fi
}

elapsed() {
  python3 -c "import sys; print(float(sys.argv[2]) - float(sys.argv[1]))" "$1" "$2"
}

# Verilator
if [ "$which" = all ] || [ "$which" = verilator ]; then
  echo "verilator build"
  if ! verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
         --top-module pse_tb -Mdir $out/verilator -o pse_tb -f $out/files.f \
         > $out/logs/verilator_build.log 2>&1; then
    grep -m5 '%Error' $out/logs/verilator_build.log
    echo "run.sh: the Verilator build failed"
    exit 1
  fi
  total_start=$(date +%s.%N)
  for entry in "${runs[@]}"; do
    name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
    [[ -n "$filter" && "$name" != *$filter* ]] && continue
    log=$out/logs/$name.verilator.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    $out/verilator/pse_tb $entry +period_ns=1.111 > "$log" 2>&1
    status=$?
    judge "verilator $name" "$log" $status "$(elapsed $start "$(date +%s.%N)")"
  done
  echo "  verilator runs together: $(elapsed $total_start "$(date +%s.%N)") s"
fi

# The simulator, in four states
if [ "$which" = all ] || [ "$which" = four-state ]; then
  for entry in "${runs[@]}"; do
    name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
    [[ -n "$filter" && "$name" != *$filter* ]] && continue
    log=$out/logs/$name.four-state.log
    seed=$(echo "$entry" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    tools/bench_run.sh $out/files.f pse_tb "${seed:-1}" $out/sim_cache $entry +period_ns=1.111 \
      > "$log" 2>&1
    status=$?
    judge "four-state $name" "$log" $status "$(elapsed $start "$(date +%s.%N)")"
  done
fi

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
