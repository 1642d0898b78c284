# Layout picture of a stage's DEF

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# What to show
# Cells and SRAMs with their names inside the L outline. Wires, pins and the
# grid would hide the cells at this scale. A routed block also shows the
# wires of its clock trees, with its fill cells hidden.
set hidden {
    Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Metal5
    Layers/TopMetal1 Layers/TopMetal2
    Nets/Signal Nets/Clock Nets/Power Nets/Ground
    Tracks/Pref {Tracks/Non Pref} Misc/Instances/Pins
}
if {[info exists ::env(PICTURE_CONTENT)] && $::env(PICTURE_CONTENT) eq "clock"} {
    set hidden {
        Layers/Metal1 Layers/TopMetal2
        Nets/Signal Nets/Power Nets/Ground
        Tracks/Pref {Tracks/Non Pref} Misc/Instances/Pins {Instances/Physical/Fill cell}
    }
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
if {[info exists ::env(PICTURE_CONTENT)] && $::env(PICTURE_CONTENT) eq "clock"} {
    exit
}

# Congestion estimate from the placed pins and nets
lappend options -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true]
save_image -width $::env(PICTURE_WIDTH) {*}$options [file rootname $::env(PICTURE_PNG)]_congestion.png
