source flow/common.tcl
load_stage regions

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# registers into their regions
# the placer closes a region to every other cell, so the logic between the regions is placed only once the
# registers stand fixed in their bands and the regions are gone
global_placement -density $place_density
set block [ord::get_db_block]
set held {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# logic around them
global_placement -timing_driven -routability_driven -density $place_density

# all cells together, from these places
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_placement -incremental -timing_driven -routability_driven -density $place_density

save_stage global
