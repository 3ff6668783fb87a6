source flow/open.tcl
read_db $out/eco.odb

# The sites that repair no longer needs take decap too. The placer fills a
# gap with the widest cell that fits, whatever the order of the list, so
# the 8-site and 4-site plain fill are left out: any gap of four sites or
# more then takes decap (sg13g2_decap_8 is 7 sites wide), and only the one
# to three sites left over take sg13g2_fill_2 and sg13g2_fill_1. With
# sg13g2_fill_8 in the list, R15 gave 23,850 of them and only 168 pF of
# decap in this step.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v

source flow/scan_report.tcl
