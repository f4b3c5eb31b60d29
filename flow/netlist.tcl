yosys -import

read_json $::env(JSON)
delete {t:$scopeinfo}

# The pads go back to BB, the primitive the RTL instantiates, so that the netlist run
# takes the buffer delays of sim/BB.sv as the RTL run does; yosys's TRELLIS_IO has none.
select -assert-none t:TRELLIS_IO r:DIR=BIDIR %d
chtype -map TRELLIS_IO BB
setparam -unset DIR t:BB

select -assert-none t:TRELLIS_IO
write_verilog -noattr $::env(OUT)
