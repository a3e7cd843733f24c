# Cells added since the floorplan: regions and supplies

# Repair buffers join the region of the copy they serve
source [file join [file dirname [info script]] regions.tcl]
set block [ord::get_db_block]
set members [copy_group_members $block [copy_labels $block]]
utl::report "Cells moved into copy groups: $members"

# Scan stitching adds cells after the grid was connected
global_connect
