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
write_corner_extractions $::env(ECO_EXTRACT_CORNERS) $out/eco
