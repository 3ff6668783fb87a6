# planted fault for the floorplan check: one south macro turned to face the wrong way
read_db build/whithorn_pkf/place.odb
set macro [[ord::get_db_block] findInst u_row_store.u_ram3.u_macro]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM
file mkdir build/checks
write_db build/checks/macro_flipped.odb
