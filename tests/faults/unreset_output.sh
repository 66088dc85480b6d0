#!/usr/bin/env bash
# ----------------------------------------------------------------------
# unreset_output.sh  Deliberate test bug: dec_valid left without reset
# ----------------------------------------------------------------------
# The four-state reset run must fail on a copy of the RTL in which the
# decision output register keeps no reset value.
set -u
cd "$(dirname "$0")/../.."

out=build/fault/reset_states
rm -rf $out
mkdir -p $out

# The run's file list, written by the bench script without running a test
bash tb/run.sh four-state no-such-run > $out/list.log 2>&1 || { cat $out/list.log; exit 1; }

sed '/if (!reset_n) begin/{n;/^ *dec_valid <= 1.b0;$/d}' rtl/pse_cost.sv > $out/pse_cost.sv
if cmp -s rtl/pse_cost.sv $out/pse_cost.sv; then
    echo "unreset_output: the reset of dec_valid was not found"
    exit 1
fi
sed "s|^rtl/pse_cost.sv$|$out/pse_cost.sv|" build/tb/files.f > $out/files.f
if ! grep -q "^$out/pse_cost.sv$" $out/files.f; then
    echo "unreset_output: rtl/pse_cost.sv is not in the file list"
    exit 1
fi

# The run is judged as the bench script judges it, by its log
tools/bench_run.sh $out/files.f pse_tb 1 $out/sim_cache +test=resets +period_ns=1.111 \
    > $out/resets.log 2>&1
if ! grep -q "BENCH FAIL" $out/resets.log; then
    echo "check-reset-states-fault: an output without reset was not found"
    exit 1
fi
if ! grep -m1 "unknown control output" $out/resets.log; then
    echo "check-reset-states-fault: the run failed for another reason"
    tail -5 $out/resets.log
    exit 1
fi
