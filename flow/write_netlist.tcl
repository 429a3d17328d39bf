source flow/read.tcl
read_db $build/place/$design.odb

# The placed netlist goes to the equivalence check, so power pins stay out as in synthesis
write_verilog $build/place/$design.v
