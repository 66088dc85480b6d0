#!/usr/bin/env bash
# ----------------------------------------------------------------------
# withdrawn_view.sh  Deliberate test bug: plant a withdrawn SRAM view
# ----------------------------------------------------------------------
# deliberate test bug: puts the stock fakeram_256x128 LEF back into the
# kit copy, which make check-withdrawn must then refuse.
set -euo pipefail

cp "${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef/fakeram_256x128.lef" build/kit/asap7/lef/
