`verilator_config

// open fifo and delay outputs are intended
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/le_*"

// package constants serve the whole design
lint_off -rule UNUSEDPARAM -file "*rtl/le_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/shell/le_link_pkg.sv"

// behavioural primitive models are not synthesized
lint_off -file "*sim/link_prims.sv"
lint_off -rule ZERODLY -file "*sim/link_prims.sv"

// registers cleared only at configuration take their value from the bitstream
lint_off -rule PROCASSINIT -file "*rtl/shell/le_link_rx_framer.sv" -match "*'expected'*"
lint_off -rule PROCASSINIT -file "*rtl/shell/le_link_tx_framer.sv"
lint_off -rule PROCASSINIT -file "*rtl/common/le_reset_sync.sv"
