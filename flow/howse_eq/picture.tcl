# Picture of the top from its DEF: partitions, cells and pins
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(PICTURE_DEF)

# Without an area the image comes out empty when no window was ever shown.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# The supply mesh, taps and the partitions' obstructions would hide the cells.
save_image -area $area -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Blockages false} \
    $::env(PICTURE_PNG)
