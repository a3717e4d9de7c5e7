source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $out/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# RESET SYNCHRONIZERS
set stream [open $out/1_synth_reset_sync.txt]
set reset_syncs [split [string trim [read $stream]] "\n"]
close $stream
puts "reset synchronizers kept off the chains: [llength $reset_syncs] ($reset_syncs)"

proc in_reset_sync {name} {
    global reset_syncs
    set plain [string map {\\ ""} $name]
    foreach path $reset_syncs {
        if {[string match "$path.*" $plain]} {
            return 1
        }
    }
    return 0
}

# SWAP
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "port scan_en has no net"
}

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        continue
    }
    if {![regexp $scan_master_pattern $master -> drive vt] || [in_reset_sync [$inst getName]]} {
        dict incr kept $master
        continue
    }

    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    # SI takes the flop's own QN until the chains are stitched after global placement.
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach pin {D CLK QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

puts "scan flops: $swapped"
dict for {master number} $kept {
    puts "not swapped: $number $master"
}

write_db $out/2_scan.odb
