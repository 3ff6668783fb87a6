source flow/open.tcl
read_db $out/eco.odb

# Plain fill only. Decap placed here would meet the router's Metal1 on
# sites that were empty when it ran, so it went in before routing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v

source flow/scan_report.tcl
