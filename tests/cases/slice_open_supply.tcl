# Slice database with the VDD pin of one scan flop on no net

read_db $::env(DATABASE)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        break
    }
}
set pin [$inst findITerm VDD]
$pin disconnect
puts "disconnected [$inst getName]/VDD"

write_db $::env(DATABASE)
