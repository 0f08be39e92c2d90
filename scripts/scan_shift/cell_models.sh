#!/bin/bash
# Cell models for netlist simulation
set -euo pipefail

out_dir=$1
models=${PLATFORM_DIR:?PLATFORM_DIR is not set}/verilog/stdcell
mkdir -p "$out_dir"

# Copy the regular-Vt models once for each threshold flavour, since the kit
# ships regular-Vt models only and the flavours differ in timing alone. Give
# every flop and latch output 10 ps, so that once the netlist has a clock
# tree, a flop behind a deeper branch cannot take its neighbour's new value in
# the same time step, whatever order the simulator evaluates them in.
count=0
for flavour in R L SL; do
  for model in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
    name=$(basename "$model" .v)
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
        "$model" > "$out_dir/${name}_$flavour.v"
    count=$((count + 1))
  done
done
delayed=$(grep -c 'buf #0.01 (Q' "$out_dir"/asap7sc7p5t_SEQ_*_L.v)
echo "cell_models: $count model files in $out_dir, $delayed sequential outputs delayed in each flavour"
if [ "$delayed" -eq 0 ]; then
  echo "cell_models: FAIL no flop output found to delay"
  exit 1
fi
