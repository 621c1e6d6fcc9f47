# Gate-level copy of a word-level reference, read by the equivalence checker as its candidate
# usage: REFERENCE=in.v GATES=out.v TOP=nwp LIBERTY="a.lib b.lib.gz" yosys -c scripts/gate_cells.tcl
yosys -import

foreach library $::env(LIBERTY) {
  read_liberty -lib $library
}
read_verilog -icells $::env(REFERENCE)
hierarchy -top $::env(TOP)

techmap

# The checker takes no x in a candidate. The reference's x bits are the same reads past the end
# of an array in both designs, and the job lets the golden's x take any value, so 0 stands in.
setundef -zero
opt_clean
write_verilog -noattr -noexpr $::env(GATES)
