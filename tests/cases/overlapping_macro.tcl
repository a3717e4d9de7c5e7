source flow/config.tcl

read_db $out/3_floorplan.odb
set block [ord::get_db_block]

# T1 moved onto T0.
set table0 [$block findInst u_oh_table.u_table0.u_ram]
set table1 [$block findInst u_oh_table.u_table1.u_ram]
lassign [$table0 getLocation] x y
$table1 setPlacementStatus PLACED
$table1 setLocation [expr {$x + 2160}] $y

set faults [macro_faults $block 0.054 0.27]
if {[llength $faults]} {
    error [join $faults "\n"]
}
