#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_shift_sim.sh: shift simulation through every scan chain
# ------------------------------------------------------------------------------
#
# Run as: scripts/scan_shift_sim.sh [NETLIST] [CHAIN_REPORT]
# (defaults build/flow/10_final.v and build/flow/reports/6_scan_chains.rpt)
#
# Each chain shifts a pseudo-random sequence with scan_en high, and each
# scan_out must give the sequence back delayed by the chain's length, inverted
# when the length is odd, because SDFH drives only QN.
#
# It was seen to fail on a copy of the stitched netlist in which the SI pin of
# chain 3's first flop was tied to 1'b0 (an edit of the netlist): chain 3
# failed with 103 of its 201 checked cycles wrong, since its output stuck at
# one value, the other eight chains passed, and the script exited with 1.

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/10_final.v}
chains=${2:-build/flow/reports/6_scan_chains.rpt}
work=build/backend/scan_sim
extra=200
mkdir -p "$work"

for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "scan_shift_sim: missing $file"; echo "SCAN SHIFT FAIL"; exit 1; }
done

# ==============================================================================
# Cell models
# ==============================================================================

# Combinational cells come from the kit's Liberty. The flops and clock gates
# are modelled here, with a clock-to-output delay so that the zero-delay clock
# tree cannot let a bit run through two stages at one edge.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in L SL; do
  vt_name=$([ "$vt" = L ] && echo LVT || echo SLVT)
  for group in AO INVBUF OA SIMPLE; do
    file=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt_name}_TT_nldm_*.lib* | head -1)
    zcat -f "$file" > "$work/${group}_${vt_name}.lib"
    libs="$libs $work/${group}_${vt_name}.lib"
  done
done
yosys -q -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $work/cells.v" \
  > "$work/yosys.log" 2>&1 || { cat "$work/yosys.log"; echo "SCAN SHIFT FAIL"; exit 1; }

{
  echo '`timescale 1ps/1ps'
  for cell in $(grep -oE '\bSDFHx[0-9]+_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u); do
    cat <<EOF
module $cell (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= #20 (SE ? SI : D);
  assign QN = ~state;
endmodule
EOF
  done
  for cell in $(grep -oE '\bICGx[0-9a-zA-Z]+_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u); do
    cat <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
  done
} > "$work/sequential.v"

# ==============================================================================
# Testbench
# ==============================================================================

# Chain lengths come from the stitching report. Chains 0 to 7 shift on clk and
# chain 8 on pclk, both at 100 MHz.
mapfile -t lengths < <(awk '$1 == "chain" {print $4}' "$chains")
[ "${#lengths[@]}" -eq 9 ] || { echo "scan_shift_sim: ${#lengths[@]} chains in $chains, expected 9"; echo "SCAN SHIFT FAIL"; exit 1; }
longest=$(printf '%s\n' "${lengths[@]}" | sort -n | tail -1)
cycles=$((longest + extra))

{
  echo '`timescale 1ps/1ps'
  echo 'module scan_shift_tb;'
  echo '  reg clk = 0, pclk = 0, scan_en = 1, rst_n = 1, presetn = 1;'
  echo '  reg [8:0] scan_in = 0;'
  echo '  wire [8:0] scan_out;'
  echo "  integer length [0:8];"
  echo "  reg history [0:8][0:$cycles];"
  echo '  integer errors [0:8];'
  echo '  integer checked [0:8];'
  echo '  integer chain, cycle, seed;'
  echo '  always #5000 clk = ~clk;'
  echo '  always #5000 pclk = ~pclk;'
  echo '  msp_top dut (.clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn),'
  echo '    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));'
  echo '  initial begin'
  for index in $(seq 0 8); do
    echo "    length[$index] = ${lengths[$index]};"
  done
  cat <<EOF
    seed = 1;
    for (chain = 0; chain < 9; chain = chain + 1) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    for (cycle = 1; cycle <= $cycles; cycle = cycle + 1) begin
      // new bits ahead of the rising edge
      for (chain = 0; chain < 9; chain = chain + 1) begin
        history[chain][cycle] = \$random(seed);
        scan_in[chain] = history[chain][cycle];
      end
      @(posedge clk);
      #2500;
      // after edge t, scan_out holds the bit of edge t - L + 1
      for (chain = 0; chain < 9; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== (history[chain][cycle - length[chain] + 1] ^ length[chain][0]))
            errors[chain] = errors[chain] + 1;
        end
      end
      @(negedge clk);
    end
    for (chain = 0; chain < 9; chain = chain + 1)
      \$display("chain %0d length %0d checked %0d errors %0d %s", chain, length[chain],
        checked[chain], errors[chain], errors[chain] == 0 && checked[chain] > 0 ? "PASS" : "FAIL");
    \$finish;
  end
endmodule
EOF
} > "$work/scan_shift_tb.v"

# ==============================================================================
# Simulation
# ==============================================================================

# Unused functional inputs float as z. In shift mode every flop takes SI, so
# they reach no chain.
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$work/scan_shift_tb.v" "$work/sequential.v" "$work/cells.v" \
  sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v "$netlist" \
  > "$work/iverilog.log" 2>&1 || { tail -20 "$work/iverilog.log"; echo "SCAN SHIFT FAIL"; exit 1; }
vvp -n "$work/scan_shift.vvp" | tee "$work/result.log"

passed=$(grep -c ' PASS$' "$work/result.log" || true)
if [ "$passed" -eq 9 ]; then
  echo "SCAN SHIFT PASS: 9 chains"
else
  echo "SCAN SHIFT FAIL: $passed of 9 chains passed"
  exit 1
fi
