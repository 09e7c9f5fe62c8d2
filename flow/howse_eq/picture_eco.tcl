# Picture of the routed top with the cells and nets of the metal change drawn over it
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(PICTURE_DEF)
set block [ord::get_db_block]

# Cells and nets named in the table of used spares
set cells {}
set nets {}
set table [open $::env(ECO_TABLE)]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string match "change,*" $line]} {
        continue
    }
    lassign [split $line ,] change instance pin net
    lappend cells $instance
    lappend nets $net
}
close $table

gui::clear_highlights -1
foreach name [lsort -unique $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        # Names with brackets are stored escaped
        set name [string map {[ \\[ ] \\]} $name]
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "picture: no cell $name"
    }
    gui::highlight_inst $name 0
}
foreach name [lsort -unique $nets] {
    if {[$block findNet $name] eq "NULL"} {
        error "picture: no net $name"
    }
    gui::highlight_net $name 1
}

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# The whole top, then the change's corner at a finer scale
foreach {suffix window resolution} [list "" $area 0.25 _detail {240 115 285 190} 0.03] {
    save_image -area $window -resolution $resolution \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} \
        -display_option {Instances/Physical/* false} \
        -display_option {Misc/Instances/Blockages false} \
        [file rootname $::env(PICTURE_PNG)]$suffix.png
}
exit
