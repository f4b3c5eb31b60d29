yosys -import

set top      $::env(TOP)
set variant  $::env(VARIANT)
set out      $::env(OUT)
set sources  $::env(SOURCES)

read_slang {*}$sources --top $top -G VARIANT=$variant -D SYNTHESIS
hierarchy -top $top

synth_ecp5 -nowidelut -noflatten -top $top
tee -o $out.stat.txt stat -top $top

flatten
opt_clean
tee -o $out.flat.txt stat
write_json $out.json
