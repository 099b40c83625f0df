#!/bin/bash
# Four-state reset check: the whole design in Poppy from unknown registers
# and memories, both resets at their minimum length, then traffic. Fails
# when an output check fires, the run ends early or the pass line is missing.
#   tools/fourstate_reset.sh [SOURCE_ROOT] [OUT_DIR]
# DESIGN_JSON and TB_DIR, relative to SOURCE_ROOT, select another revision's
# sources (default design.json and tb).
set -u

ROOT=$(realpath "${1:-$(dirname "$0")/..}")
OUT=$(realpath -m "${2:-$ROOT/build/gardant_rx/fourstate}")
POPPY=${POPPY:-poppy}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
DESIGN_JSON=${DESIGN_JSON:-design.json}
TB_DIR=${TB_DIR:-tb}
mkdir -p "$OUT"

# sources: the kit's SRAM and clock-gate models, the RTL as design.json lists it
cd "$ROOT" || exit 1
{
  echo "+define+FUNCTIONAL"
  echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for depth in 1024 512 256; do
    echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_${depth}x64_c2_bm_bist.v"
  done
  echo "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$DESIGN_JSON"
  echo "$TB_DIR/gardant_rx_fourstate_tb.sv"
} > "$OUT/files.f" || exit 1

"$POPPY" sim -f "$OUT/files.f" --top gardant_rx_fourstate_tb --threads 2 --seed 1 \
  > "$OUT/fourstate.log" 2>&1
status=$?

grep -E "^ERROR|released|traffic|FOURSTATE" "$OUT/fourstate.log" | head -12
if [ $status -ne 0 ] || [ "$(grep -c '^FOURSTATE PASS' "$OUT/fourstate.log")" -ne 1 ]; then
  echo "four-state reset check FAILED (exit $status), log in $OUT/fourstate.log"
  exit 1
fi
echo "four-state reset check passed"
