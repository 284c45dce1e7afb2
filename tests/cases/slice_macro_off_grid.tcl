# Slice database with an SRAM half a site off the grid

read_db $::env(DATABASE)
set inst [[ord::get_db_block] findInst u_tag_ram.u_macro]
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]

# Move it east by half a site, within its halo
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site_width / 2}] $y
$inst setPlacementStatus LOCKED
puts "moved [$inst getName] from ($x, $y) to [$inst getLocation]"

write_db $::env(DATABASE)
