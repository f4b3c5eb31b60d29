yosys -import

set top      $::env(TOP)
set variant  $::env(VARIANT)
set out      $::env(OUT)
set sources  $::env(SOURCES)

# primitives with parameters are read by slang as black boxes, the rest by yosys
set bb [file join [lindex [exec yosys-config --datdir] 0] ecp5 cells_bb.v]
read_verilog -lib +/ecp5/cells_sim.v
read_slang {*}$sources $bb --top $top -G VARIANT=$variant
hierarchy -top $top

synth_ecp5 -nowidelut -noflatten -top $top
tee -o $out.stat.txt stat -top $top

flatten
opt_clean
tee -o $out.flat.txt stat
write_json $out.json
