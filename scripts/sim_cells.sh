#!/usr/bin/env bash
# ============================================================================
# sim_cells.sh : ASAP7 cell models for netlist simulation
# ============================================================================

set -euo pipefail

mode=${1:-}
out=${2:-}
if [[ $mode != icarus && $mode != verilator ]] || [[ -z $out ]]; then
  echo "usage: sim_cells.sh icarus|verilator OUTPUT.v" >&2
  exit 2
fi
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

# The kit ships RVT models only, so the LVT and SLVT cells are renamed
# copies, and physical cells get the empty modules of empty.v. For Icarus,
# flip-flop and latch outputs get 10 ps, because a zero-delay clock tree or
# clock gate otherwise lets a flop see its neighbour's new value at the same
# edge. Verilator reads no UDP table, so it gets the combinational models
# alone and the sequential models below.

groups=(AO INVBUF OA SIMPLE)
if [[ $mode == icarus ]]; then
  groups+=(SEQ)
fi
sources=()
for group in "${groups[@]}"; do
  found=$(ls "$models"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
  if [[ -z $found ]]; then
    echo "sim_cells: no $group model in $models" >&2
    exit 1
  fi
  sources+=("$found")
done
[[ -f $models/empty.v ]] || { echo "sim_cells: no empty.v in $models" >&2; exit 1; }

mkdir -p "$(dirname "$out")"
temporary=$(mktemp "$out.XXXXXX")
for flavour in R L SL; do
  for source in "${sources[@]}" "$models/empty.v"; do
    if [[ $mode == icarus ]]; then
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
          -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #(0.01) (QN, int_fwire_IQN);/' \
          -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.01) (Q, int_fwire_IQ);/' \
          "$source"
    else
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
          -e '/^primitive/,/^endprimitive/d' \
          "$source"
    fi
  done
done > "$temporary"

# ----------------------------------------------------------------------------
# Sequential models for Verilator
# ----------------------------------------------------------------------------

if [[ $mode == verilator ]]; then
  for flavour in R L SL; do
    suffix=ASAP7_75t_$flavour
    for drive in 1 2 3; do
      cat << EOF
module DFFHQNx${drive}_$suffix (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
module DFFLQNx${drive}_$suffix (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule
module DHLx${drive}_$suffix (output reg Q, input D, input CLK);
  always_latch if (CLK) Q = D;
endmodule
module DLLx${drive}_$suffix (output reg Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule
EOF
    done
    cat << EOF
module DFFHQx4_$suffix (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule
module DFFLQx4_$suffix (output reg Q, input D, input CLK);
  always @(negedge CLK) Q <= D;
endmodule
module DFFASRHQNx1_$suffix (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
EOF
    for drive in 1 2 3 4; do
      cat << EOF
module SDFHx${drive}_$suffix (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
module SDFLx${drive}_$suffix (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule
EOF
    done
    for drive in 1 2 2p67DC 3 4DC 4 5 5p33DC 6p67DC 8DC; do
      cat << EOF
module ICGx${drive}_$suffix (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
    done
  done >> "$temporary"
fi

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if [[ $mode == icarus ]]; then
  delayed=$(grep -c 'buf #(0.01)' "$temporary" || true)
  if [[ $delayed -ne 69 ]]; then
    rm -f "$temporary"
    echo "sim_cells: $delayed sequential outputs delayed, expected 69 (23 cells in 3 flavours)" >&2
    exit 1
  fi
fi
chmod 644 "$temporary"
mv "$temporary" "$out"
