# ==============================================================================
# mirror_one.tcl
# A copy of a database with its first movable standard cell mirrored
# ==============================================================================
# DB_IN is read and DB_OUT written; the bad input of make top-cts-repeat-bad.

read_db $::env(DB_IN)
set flip {R0 MY MY R0 MX R180 R180 MX}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"} { continue }
    set orient [$inst getOrient]
    if {![dict exists $flip $orient]} { continue }
    $inst setLocationOrient [dict get $flip $orient]
    puts "mirror_one: [$inst getName] $orient to [dict get $flip $orient]"
    write_db $::env(DB_OUT)
    exit 0
}
error "mirror_one: no movable standard cell in $::env(DB_IN)"
