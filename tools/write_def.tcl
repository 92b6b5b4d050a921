# DEF and netlist of a saved stage (laypnr reads its own database)
read_db $::env(ODB)
write_def $::env(DEF)
write_verilog $::env(VERILOG)
