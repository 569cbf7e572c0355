# ------------------------------------------------------------------
# netlist_to_odb.tcl  -  database view of the banned-cell netlist
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_verilog tests/cases/audit_banned/netlist.v
link_design audit_banned
write_db $::env(AUDIT_ODB)
