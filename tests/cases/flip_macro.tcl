source flow/config.tcl

# FLIPPED TABLE
# T1 turned back to R0 faces its pins into the back of T0.
read_db $out/5_place.odb
set tables {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend tables [list [string map {\\ ""} [$inst getName]] $inst]
    }
}
set table [lindex [lsort -dictionary -index 0 $tables] 1 1]
puts "flipping [$table getName] from [$table getOrient] to R0"
set left [[$table getBBox] xMin]
set bottom [[$table getBBox] yMin]
$table setPlacementStatus PLACED
$table setOrient R0
lassign [$table getLocation] x y
$table setLocation [expr {$x + $left - [[$table getBBox] xMin]}] [expr {$y + $bottom - [[$table getBBox] yMin]}]
$table setPlacementStatus FIRM

file mkdir $out/tests
write_db $out/tests/flipped_macro.odb
