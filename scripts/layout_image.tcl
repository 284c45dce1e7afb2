# Layout picture of a DEF

# Read the technology, the cells and the blocks, then the layout
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Leave out the supply wires and pads, which would hide the cells and the signal routes. This
# session only draws, and saves nothing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
        }
    }
}

# Draw the whole die at a width that keeps the file small
set image $::env(IMAGE_PNG)
save_image -width $::env(IMAGE_WIDTH) $image.part.png
file rename -force $image.part.png $image
set bytes [file size $image]
puts "image: wrote $image, $bytes bytes"
if {$bytes > $::env(IMAGE_MAX_BYTES)} {
    error "$image is $bytes bytes, over $::env(IMAGE_MAX_BYTES)"
}
