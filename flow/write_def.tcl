# DEF and netlist of one saved layout stage, for sign-off and the open tools

read_db $::env(RESULTS)/$::env(STAGE).odb
write_def $::env(OUT)/$::env(STAGE).def
write_verilog $::env(OUT)/$::env(STAGE).v
