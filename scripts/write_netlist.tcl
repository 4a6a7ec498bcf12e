# Verilog netlist of a layout database, for the scan shift and Vt checks

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
