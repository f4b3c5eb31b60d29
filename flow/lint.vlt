`verilator_config

// behavioural models of device primitives, not synthesized
lint_off -file "*sim/*.sv"
lint_off -rule ZERODLY -file "*sim/*.sv"

// outputs left open on purpose
lint_off -rule PINCONNECTEMPTY

// shared constants, not all used by one image
lint_off -rule UNUSEDPARAM -file "*rtl/le_pkg.sv"

// registers cleared only at configuration take their value from the bitstream
lint_off -rule PROCASSINIT
