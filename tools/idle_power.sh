#!/bin/bash
# Idle against full-load standard-cell power of the final layout
#   tools/idle_power.sh [NETLIST] [SPEF] [OUT_DIR]
# TB, relative to the project root, selects another revision's testbench
# (default tb/gardant_rx_tb.sv).
set -u

ROOT=$(realpath "$(dirname "$0")/..")
NETLIST=$(realpath -e "${1:-$ROOT/build/gardant_rx/final/gardant_rx.v}") || exit 1
SPEF=$(realpath -e "${2:-$ROOT/build/gardant_rx/final/gardant_rx.spef}") || exit 1
OUT=$(realpath -m "${3:-$ROOT/build/gardant_rx/idle_power}")
POPPY=${POPPY:-poppy}
YOSYS=${YOSYS:-yosys}
STA=${STA:-sta}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SCOPE=activity_window.tb.dut
TB=$(realpath -e "$ROOT/${TB:-tb/gardant_rx_tb.sv}") || exit 1
mkdir -p "$OUT"
rm -f "$OUT"/*.log "$OUT"/*.saif "$OUT/cells.v" "$OUT/files.f" "$OUT/activity_window.sv"

fail() {
  echo "idle power FAILED: $*"
  exit 1
}

# Cell models from the Liberty functions, with the clock gate written here
# because the reader leaves it out. The cells go in as sources, not as a
# library, since the simulator writes no activity inside library cells.
"$YOSYS" -q -p "read_liberty -ignore_miss_func $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $OUT/cells.v" > "$OUT/cells.log" 2>&1 || { cat "$OUT/cells.log"; fail "cell models"; }
cat >> "$OUT/cells.v" <<'EOF'
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# testbench wrapper that ends the run at the end of a window
cat > "$OUT/activity_window.sv" <<'EOF'
module activity_window;
  gardant_rx_tb tb ();

  real end_ns;

  initial begin
    if ($value$plusargs("window_end_ns=%f", end_ns)) begin
      #(end_ns);
      $display("WINDOW END %0d", $time);
      $finish;
    end
  end
endmodule
EOF

# sources
{
  echo "+define+FUNCTIONAL"
  echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for depth in 1024 512 256; do
    echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_${depth}x64_c2_bm_bist.v"
  done
  echo "$OUT/cells.v"
  echo "$NETLIST"
  echo "$TB"
  echo "$OUT/activity_window.sv"
} > "$OUT/files.f"

# The design runs in two states from a random start, as in the sign-off gate
# simulation, so no unknown reaches the activity counts. The three runs are
# identical, so the windows of the first hold for the other two.
simulate() {
  (cd "$ROOT" && "$POPPY" sim -f "$OUT/files.f" --top activity_window --timescale 1ns/1ps \
    -nospecify --threads 4 --seed 1 --two-state=random:1 --two-state-module gardant_rx \
    +test=workload "$@")
}

start=$(date +%s)

# whole workload, for its verdict and the window marks
simulate > "$OUT/workload.log" 2>&1
status=$?
grep -E "^(ERROR|FIGURE|BENCH)" "$OUT/workload.log"
if [ $status -ne 0 ] || [ "$(tail -1 "$OUT/workload.log")" != "BENCH PASS" ]; then
  fail "workload run, exit $status, log in $OUT/workload.log"
fi
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3; count++ }
    END { if (count == 1 && value ~ /^[0-9]+$/) print value }' "$OUT/workload.log"
}
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
if [ -z "$idle_start" ] || [ -z "$idle_end" ] || [ -z "$load_start" ] || [ -z "$load_end" ]; then
  fail "the workload run printed no single idle and load window"
fi
if [ "$idle_start" -ge "$idle_end" ] || [ "$load_start" -ge "$load_end" ]; then
  fail "empty window: idle $idle_start to $idle_end ns, load $load_start to $load_end ns"
fi

# activity of each window
for window in idle load; do
  if [ $window = idle ]; then
    from=$idle_start
    to=$idle_end
  else
    from=$load_start
    to=$load_end
  fi
  simulate --activity "$OUT/$window.raw.saif" --activity-scope $SCOPE \
    --activity-from $(( from * 1000 )) +window_end_ns=$to > "$OUT/$window.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^WINDOW END $to\$" "$OUT/$window.log"; then
    fail "$window window run, exit $status, log in $OUT/$window.log"
  fi
  if grep -q "^ERROR" "$OUT/$window.log" \
    || ! grep -q "^FIGURE ${window}_start_ns $from\$" "$OUT/$window.log"; then
    fail "$window window run departs from the workload run, log in $OUT/$window.log"
  fi
  duration=$(awk '$1 == "(DURATION" { sub(/\)/, "", $2); print $2; exit }' "$OUT/$window.raw.saif")
  if [ "$duration" != "$(( (to - from) * 1000 ))" ]; then
    fail "$window activity lasts ${duration:-no} ps, the window $(( (to - from) * 1000 )) ps"
  fi

  # The timer's reader takes no escaped character in an instance name, so
  # the backslashes come out. No name in the netlist holds the divider.
  sed 's/\\//g' "$OUT/$window.raw.saif" > "$OUT/$window.saif"
  rm "$OUT/$window.raw.saif"
  echo "$window window $from to $to ns"
done
echo "simulation $(( $(date +%s) - start )) s"

# power at the typical corner
start=$(date +%s)
(cd "$ROOT" && POWER_NETLIST="$NETLIST" POWER_SPEF="$SPEF" POWER_SCOPE=${SCOPE//./\/} \
  IDLE_ACTIVITY="$OUT/idle.saif" LOAD_ACTIVITY="$OUT/load.saif" \
  DESIGN=${DESIGN:-gardant_rx} BUILD=${BUILD:-build/gardant_rx} SDC_FUNC=${SDC_FUNC:-constraints/func.sdc} \
  PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2} \
  "$STA" -no_init -no_splash -threads 4 -exit flow/idle_power.tcl) > "$OUT/power.log" 2>&1
status=$?
echo "power $(( $(date +%s) - start )) s"
grep -E "^(FAIL|IDLE_POWER|idle|load)|rror" "$OUT/power.log"
if [ $status -ne 0 ] || ! grep -q "^idle power check passed" "$OUT/power.log"; then
  fail "log in $OUT/power.log"
fi
