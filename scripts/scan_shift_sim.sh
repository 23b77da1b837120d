#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

fail() {
  echo "scan_shift_sim: FAIL, $*"
  exit 1
}

[ $# -eq 4 ] || fail "usage: scan_shift_sim.sh NETLIST CHAIN_FILE TOP WORK_DIR"
netlist=$1
chain_file=$2
top=$3
work=$4
cells=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
root=$(cd "$(dirname "$0")/.." && pwd)
[ -r "$netlist" ] || fail "no netlist $netlist"
[ -r "$chain_file" ] || fail "no chain file $chain_file"
command -v iverilog > /dev/null || fail "no iverilog on PATH"
mkdir -p "$work"

# Map the LVT and SLVT cells onto the RVT models, the only ones in the kit
# Physical cells carry no logic and are dropped.
sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
  -e '/^\s*(FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL|TAPCELL_WITH_FILLER)_ASAP7_75t_R\s+\S+\s*\(\s*\);/d' \
  "$netlist" > "$work/netlist.v"

# Read the chains: number, clock, length and polarity at scan_out
awk -F'\t' 'NR == 1 {
    if ($1 != "chain" || $2 != "clock" || $3 != "length" || $4 != "output") { print "bad header"; exit 1 }
    next
  }
  NF < 4 || $3 !~ /^[0-9]+$/ || ($4 != "true" && $4 != "inverted") { print "bad line " NR ": " $0; exit 1 }
  { print $1, $2, $3, ($4 == "inverted") }' "$chain_file" > "$work/chains.txt" \
  || fail "$chain_file: $(cat "$work/chains.txt")"
chains=$(wc -l < "$work/chains.txt")
[ "$chains" -gt 0 ] || fail "$chain_file lists no chain"
longest=$(awk 'BEGIN { m = 0 } $3 > m { m = $3 } END { print m }' "$work/chains.txt")
echo "scan_shift_sim: $chains chains, the longest $longest flops"

# Write the chain table for the testbench
{
  echo "function integer chain_length(input integer chain);"
  echo "  case (chain)"
  awk '{ print "    " $1 ": chain_length = " $3 ";" }' "$work/chains.txt"
  echo "    default: chain_length = 0;"
  echo "  endcase"
  echo "endfunction"
  echo "function integer chain_inverted(input integer chain);"
  echo "  case (chain)"
  awk '{ print "    " $1 ": chain_inverted = " $4 ";" }' "$work/chains.txt"
  echo "    default: chain_inverted = 0;"
  echo "  endcase"
  echo "endfunction"
} > "$work/chains.vh"

# Shift random bits in with scan_en high and compare them at scan_out
# Both clocks run at the shift period, in phase. The bits cross every chain
# and then 128 more are compared.
cat > "$work/scan_shift_tb.v" <<EOF
\`timescale 1ns/10ps
module scan_shift_tb;
  localparam integer CHAINS = $chains;
  localparam integer COMPARED = 128;
  localparam integer CYCLES = $longest + COMPARED;
  reg clock = 0;
  reg scan_en = 1;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;
  reg sent [0:CHAINS*CYCLES-1];
  integer cycle;
  integer chain;
  integer length;
  integer expected;
  integer errors = 0;
  integer compared = 0;
  integer seed = 1;
  \`include "chains.vh"

  $top dut (
    .clk(clock),
    .pclk(clock),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        sent[chain*CYCLES + cycle] = \$random(seed);
        scan_in[chain] = sent[chain*CYCLES + cycle];
      end
      #4;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = chain_length(chain);
        if (cycle >= length && cycle < length + COMPARED) begin
          expected = sent[chain*CYCLES + cycle - length] ^ chain_inverted(chain);
          compared = compared + 1;
          if (scan_out[chain] !== expected[0]) begin
            errors = errors + 1;
            if (errors <= 10) \$display("scan_shift_sim: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected[0]);
          end
        end
      end
      #1 clock = 1;
      #5 clock = 0;
      if (cycle % 500 == 0) \$display("scan_shift_sim: cycle %0d of %0d", cycle, CYCLES);
    end
    if (compared != CHAINS * COMPARED) begin
      \$display("scan_shift_sim: FAIL, %0d bits compared, %0d expected", compared, CHAINS * COMPARED);
    end else if (errors) begin
      \$display("scan_shift_sim: FAIL, %0d of %0d bits wrong at scan_out", errors, compared);
    end else begin
      \$display("scan_shift_sim: PASS, %0d bits through %0d chains", compared, CHAINS);
    end
    \$finish;
  end
endmodule
EOF

# Compile with the kit's cell models and the macros' own models
echo "scan_shift_sim: compiling $netlist"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
  "$work/scan_shift_tb.v" "$work/netlist.v" \
  "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  "$root"/tb/models/fakeram_256x128.sv "$root"/tb/models/fakeram_256x64.sv "$root"/tb/models/fakeregfile_128x64.sv \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "the netlist did not compile"; }

echo "scan_shift_sim: running"
vvp -n "$work/scan_shift.vvp" > "$work/run.log" 2>&1 || { tail -20 "$work/run.log"; fail "the simulation stopped"; }
grep "^scan_shift_sim:" "$work/run.log"
grep -q "^scan_shift_sim: PASS" "$work/run.log" || exit 1
