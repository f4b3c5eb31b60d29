`verilator_config

// open fifo and delay outputs are intended
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/le_*"

// package constants serve the whole design
lint_off -rule UNUSEDPARAM -file "*rtl/le_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/shell/le_link_pkg.sv"

// the tags reach the transmit side ahead of the outstanding-tag map that will take them
lint_off -rule UNUSEDSIGNAL -file "*rtl/shell/le_link_tx_framer.sv" -match "*'note*"

// behavioural primitive models are not synthesized
lint_off -file "*sim/link_prims.sv"
lint_off -rule ZERODLY -file "*sim/link_prims.sv"

// the link's sequence state is set only at configuration, from the declaration's value
lint_off -rule PROCASSINIT -file "*rtl/shell/le_link_rx_framer.sv" -match "*'expected'*"
lint_off -rule PROCASSINIT -file "*rtl/shell/le_link_tx_framer.sv"
