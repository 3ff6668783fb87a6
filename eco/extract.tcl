# Extraction for the ECO's routing session (eco/repair.tcl), in a session
# of its own. extract_parasitics drops the detailed router's patch wires
# from the database in memory, so a routing session that extracts and then
# writes its database loses them: R18's database had 19,360 minimum-area
# violations on Metal2 to Metal4 at sign-off. The routing session writes
# ECO_EXTRACT_ODB, and this session writes one SPEF for each corner of
# ECO_EXTRACT_CORNERS, scaled as sign-off scales them, into FLOW_OUT.
source flow/open.tcl
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
# adjust_rc scales the extracted values, not the last scaled ones: with
# factors taken relative to the previous corner, the typical corner, second
# in the list, got 1/1.12 of its capacitance (on R20's first layout a clock
# leaf read 0.1825 pF here and 0.2044 pF in sign-off's typical extraction,
# and 169 ps of clock slew for sign-off's 188 ps)
foreach at $::env(ECO_EXTRACT_CORNERS) {
    lassign [dict get $rc_scale $at] resistance capacitance
    adjust_rc -res_factor $resistance -cc_factor $capacitance -gndc_factor $capacitance
    write_spef $out/eco_$at.spef
}
