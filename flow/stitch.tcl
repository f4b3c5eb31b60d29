yosys -import

set variant $::env(VARIANT)
set out     $::env(OUT)
set sources $::env(SOURCES)

# the parts' sources are parsed for their ports only
set bb [file join [lindex [exec yosys-config --datdir] 0] ecp5 cells_bb.v]
read_verilog -lib +/ecp5/cells_sim.v
read_slang {*}$sources $bb --top le_top -G VARIANT=$variant \
  --blackboxed-module le_shell --blackboxed-module le_core
delete =le_shell =le_core

# the black-box instances carry every parameter of their module, which the
# synthesized parts no longer have
tee -q -o $out.parts.txt dump t:le_core t:le_shell
set handle [open $out.parts.txt]
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]] {
  lappend names $name
}
close $handle
foreach name [lsort -unique $names] {
  setparam -unset $name t:le_core t:le_shell
}

read_json $::env(SHELL_JSON)
read_json $::env(CORE_JSON)
hierarchy -top le_top -purge_lib

# no optimization across the boundary, not even removal of cells whose
# outputs one core leaves unused, so the shell's cells stay as synthesized
flatten

# the primitive library stays as black boxes, which give the cells' port directions
read_verilog -lib +/ecp5/cells_bb.v
blackbox =A:whitebox
tee -o $out.stat.txt stat
write_json $out.json
