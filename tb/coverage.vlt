`verilator_config

// the testbench and the primitive models are not counted
coverage_off -file "tb/*"
coverage_off -file "sim/*"
