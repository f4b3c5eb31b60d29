yosys -import

set top     $::env(TOP)
set out     $::env(OUT)
set sources $::env(SOURCES)
set params  {}
if {[info exists ::env(VARIANT)]} {
  set params [list -G VARIANT=$::env(VARIANT)]
}

# primitives with parameters are read by slang as black boxes, the rest by yosys
set bb [file join [lindex [exec yosys-config --datdir] 0] ecp5 cells_bb.v]
read_verilog -lib +/ecp5/cells_sim.v
read_slang {*}$sources $bb --top $top {*}$params
hierarchy -top $top

synth_ecp5 -nowidelut -top $top
tee -o $out.stat.txt stat

# the part keeps only its own module, so two parts can be read side by side
delete =A:blackbox =A:whitebox
write_json $out.json
