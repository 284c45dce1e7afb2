# Layout picture of a DEF

source [file join [file dirname [info script]] .. flow common platform.tcl]

set def_file $::env(IMAGE_DEF)
set png_file $::env(IMAGE_PNG)
set extra_lefs [expr {[info exists ::env(IMAGE_LEFS)] ? $::env(IMAGE_LEFS) : ""}]

# Read the views and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach lef $extra_lefs {
    read_lef $lef
}
read_def $def_file

# Drop the power grid from this copy so that cells and macros show
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.4}]
save_image -resolution $resolution $png_file
puts "layout_image: wrote $png_file"
exit
