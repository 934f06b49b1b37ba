#!/bin/sh
# Smoke run of vence_gmc with the kit's cell models
set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/smoke}
KIT=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
SEED=${SEED:-1}

mkdir -p "$BUILD"
python3 "$HERE/gen_smoke.py" "$BUILD/vectors" --seed "$SEED"

RTL=$(sed "s|^|$ROOT/|" "$ROOT/rtl/files.f")

# Kit models carry their own timescale and specify blocks
verilator --binary --timing -j 2 \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  --Mdir "$BUILD/obj" -o top_smoke \
  --top-module top_smoke_tb \
  -v "$KIT/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  -v "$KIT/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -v "$KIT/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$HERE/fakeram_256x64.sv" \
  "$HERE/fakeram7_256x32.sv" \
  $RTL "$HERE/top_smoke_tb.sv" > "$BUILD/build.log" 2>&1 || {
    tail -40 "$BUILD/build.log"
    echo "SMOKE FAIL (build)"
    exit 1
  }

"$BUILD/obj/top_smoke" +vectors="$BUILD/vectors" +verilator+seed+"$SEED" "$@" | tee "$BUILD/run.log"
grep -q "^SMOKE PASS" "$BUILD/run.log"
