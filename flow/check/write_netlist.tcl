# Gate-level Verilog of a database for simulation: no supply pins. The
# database holds its technology and cell views, so no LEF is read.
read_db $::env(GATE_ODB)
write_verilog $::env(GATE_VERILOG)
