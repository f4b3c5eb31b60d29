yosys -import

set variant $::env(VARIANT)
set out     $::env(OUT)
set sources $::env(SOURCES)

read_slang {*}$sources --top le_top -G VARIANT=$variant \
  --blackboxed-module le_shell --blackboxed-module le_core
delete =A:blackbox

read_json $::env(SHELL_JSON)
read_json $::env(CORE_JSON)
setparam -unset VARIANT le_top/u_core
hierarchy -top le_top

# no optimization across the boundary, so the shell's cells stay as synthesized
flatten
opt_clean
tee -o $out.stat.txt stat
write_json $out.json
