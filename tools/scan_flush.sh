#!/bin/bash
# Scan flush through every chain of a placed or routed netlist
#   tools/scan_flush.sh [NETLIST] [OUT_DIR]
set -u

ROOT=$(realpath "$(dirname "$0")/..")
NETLIST=$(realpath -e "${1:-$ROOT/build/gardant_rx/place/gardant_rx.v}") || exit 1
OUT=$(realpath -m "${2:-$ROOT/build/gardant_rx/scan_flush}")
POPPY=${POPPY:-poppy}
YOSYS=${YOSYS:-yosys}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
CHAINS=8
mkdir -p "$OUT"
rm -f "$OUT/chains.txt" "$OUT/cells.v" "$OUT/files.f" "$OUT/flush.log"

fail() {
  echo "scan flush FAILED: $*"
  exit 1
}

# Chain lengths, traced from each scan_in through buffers, inverters and
# SCD to Q to its scan_out. A fork, a loop or a dead end stops the trace.
python3 - "$NETLIST" "$CHAINS" > "$OUT/chains.txt" <<'EOF' || { cat "$OUT/chains.txt"; fail "chain trace"; }
import re
import sys

path, chains = sys.argv[1], int(sys.argv[2])
text = open(path).read()

name = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((\s*\..*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
assign = re.compile(r"^\s*assign\s+(" + name + r")\s*=\s*(" + name + r")\s*;", re.M)

loads = {}
cells = {}
for match in instance.finditer(text):
    master, inst, body = match.groups()
    pins = {p: n.strip() for p, n in pin.findall(body) if n.strip()}
    cells[inst] = (master, pins)
    for p, n in pins.items():
        loads.setdefault(n, []).append((inst, p))
for target, source in assign.findall(text):
    loads.setdefault(source.strip(), []).append(("=", target.strip()))

def through(master):
    if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "X", 0
    if master.startswith("sg13g2_inv_"):
        return "Y", 1
    return None

scan_flops = {i for i, (m, p) in cells.items() if "SCD" in p and "SCE" in p}

# loads of a net that end a link: scan data pins and the chain's scan_out
def link_ends(net):
    ends = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, parity = stack.pop()
        if current in seen:
            raise SystemExit(f"loop through net {current}")
        seen.add(current)
        if current.startswith("scan_out["):
            ends.append((current, parity))
        for inst, port in loads.get(current, []):
            if inst == "=":
                stack.append((port, parity))
                continue
            master, pins = cells[inst]
            if inst in scan_flops and port == "SCD":
                ends.append((inst, parity))
                continue
            step = through(master)
            if step and port == "A" and step[0] in pins:
                stack.append((pins[step[0]], parity ^ step[1]))
    return ends

print(f"netlist {path}")
print(f"scan flip-flops {len(scan_flops)}")
on_chain = set()
status = 0
for index in range(chains):
    net = f"scan_in[{index}]"
    length = 0
    parity = 0
    while True:
        ends = link_ends(net)
        if len(ends) != 1:
            print(f"chain {index}: {len(ends)} ends after {length} flops at net {net}: "
                  + " ".join(e for e, _ in ends[:4]))
            status = 1
            length = 0
            break
        end, link_parity = ends[0]
        parity ^= link_parity
        if end.startswith("scan_out["):
            if end != f"scan_out[{index}]":
                print(f"chain {index}: reaches {end}")
                status = 1
                length = 0
            break
        if end in on_chain:
            print(f"chain {index}: {end} is on two chains or in a loop")
            status = 1
            length = 0
            break
        on_chain.add(end)
        length += 1
        net = cells[end][1].get("Q", "")
    if status == 0 and length == 0:
        print(f"chain {index}: no flip-flops")
        status = 1
    print(f"CHAIN {index} {length} {'inverting' if parity else 'direct'}")

if len(on_chain) != len(scan_flops):
    print(f"{len(scan_flops) - len(on_chain)} scan flip-flops on no chain")
    status = 1
print(f"flip-flops on chains {len(on_chain)}")
sys.exit(status)
EOF
cat "$OUT/chains.txt"

# Cell models from the Liberty functions. The reader leaves out the clock
# gate, so its model is written here: a latch open while CLK is low, then AND.
"$YOSYS" -q -p "read_liberty -ignore_miss_func $KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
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

# sources
{
  echo "+define+FUNCTIONAL"
  echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for depth in 1024 512 256; do
    echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_${depth}x64_c2_bm_bist.v"
  done
  echo "-v $OUT/cells.v"
  echo "$NETLIST"
  echo "$ROOT/tb/scan_flush_tb.sv"
} > "$OUT/files.f"

lengths=$(awk '$1 == "CHAIN" { printf " +chain_length%d=%d", $2, $3 }' "$OUT/chains.txt")
start=$(date +%s)
"$POPPY" sim -f "$OUT/files.f" --top scan_flush_tb --timescale 1ns/1ps -nospecify \
  --threads 4 --seed 1 $lengths > "$OUT/flush.log" 2>&1
status=$?
echo "simulation $(( $(date +%s) - start )) s, exit $status"

grep -E "^(ERROR|FLUSH)|Error|error:" "$OUT/flush.log" | head -20
if [ $status -ne 0 ] || [ "$(grep -c '^FLUSH PASS' "$OUT/flush.log")" -ne 1 ]; then
  fail "log in $OUT/flush.log"
fi
echo "scan flush passed"
