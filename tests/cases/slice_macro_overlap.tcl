# Slice database with one SRAM on top of another

read_db $::env(DATABASE)
set block [ord::get_db_block]
set moved [$block findInst u_tag_ram.u_macro]
set below [$block findInst u_data_ram0.u_macro]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Put the tag SRAM a quarter of its width into its west neighbour, on the
# site grid
lassign [$below getLocation] x y
set shift [expr {[[$moved getMaster] getWidth] / 4 / $site_width * $site_width}]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $shift}] $y
$moved setPlacementStatus LOCKED
puts "moved [$moved getName] to [$moved getLocation], over [$below getName]"

write_db $::env(DATABASE)
