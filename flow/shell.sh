#!/usr/bin/env bash
# usage: flow/shell.sh [seed]
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:-1}
out=${BUILD:-build}/shell
mkdir -p "$out"

python3 flow/check_pins.py

# synthesis
# Lattice primitives with parameters come from yosys's own black-box library through slang.
# BB and OFS1P3JX have none to set and are read by yosys, so synth_ecp5 maps them itself.
lib=$(yosys-config --datdir)/lattice
rtl=$(echo rtl/le_pkg.sv rtl/shell/*_pkg.sv rtl/common/*.sv $(ls rtl/shell/*.sv | grep -v _pkg.sv) \
  rtl/le_top.sv flow/shell.core_stub.sv)

yosys -q -l "$out/shell.synth.log" -p "
  read_verilog -lib $lib/cells_io.vh $lib/cells_ff.vh
  read_slang -v $lib/cells_bb_ecp5.v --empty-blackboxes $rtl --top le_shell -D SYNTHESIS
  synth_ecp5 -nowidelut -noflatten -top le_shell
  tee -q -o $out/shell.stat.txt stat -top le_shell
  write_json $out/shell.json"

yosys -q -l "$out/place.synth.log" -p "
  read_verilog -lib $lib/cells_io.vh $lib/cells_ff.vh
  read_slang -v $lib/cells_bb_ecp5.v --empty-blackboxes $rtl --top le_top -D SYNTHESIS
  synth_ecp5 -nowidelut -top le_top
  write_json $out/place.json"

# place and route with the stand-in core
PLACEMENT_OUT="$out/place-s$seed.bels" \
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/le_top.lpf \
  --json "$out/place.json" --seed "$seed" --post-route flow/dump_placement.py \
  --report "$out/place-s$seed.report.json" --textcfg "$out/place-s$seed.config" \
  -l "$out/place-s$seed.log" -q
