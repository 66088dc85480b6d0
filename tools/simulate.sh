#!/usr/bin/env bash
# ---------------------------------------------------------------------
# simulate.sh  Run one testbench in Poppy
# ---------------------------------------------------------------------

# Usage: simulate.sh FILELIST TOP
# Poppy runs in four states and exits 1 on $error, $fatal or a failed
# assertion.
set -euo pipefail
exec poppy sim -f "$1" --top "$2" --timescale 1ns/1ps --threads 1 --build-threads 2
