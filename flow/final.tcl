source flow/open.tcl
read_db $out/eco.odb

# The sites that repair no longer needs take decap too, ahead of plain fill.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v

source flow/scan_report.tcl
