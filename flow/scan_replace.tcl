source flow/open.tcl
read_db $out/floorplan.odb

# Every flop becomes its scan twin here, because scan_replace fails on IHP
# once the power grid exists. Chains are stitched after placement.
scan_replace

write_db $out/scan.odb
