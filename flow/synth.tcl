yosys -import

set design $::env(DESIGN)
set out $::env(OUT)
set lib_dir $::env(LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_list $::env(ASAP7_VT)
set vt_tag [dict create LVT L RVT R SLVT SL]
set primary [dict get $vt_tag [lindex $vt_list 0]]

# LIBRARIES
set cell_libs {}
foreach vt $vt_list {
    foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        lappend cell_libs $lib_dir/asap7sc7p5t_[format $group $vt].lib
    }
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib]

foreach lib [concat $cell_libs $seq_lib] {
    read_liberty -lib -overwrite $lib
}
foreach vt [lrange $vt_list 1 end] {
    read_liberty -lib -overwrite $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $macro_libs {
    read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach dir $::env(RTL_INC) {
    lappend slang_args -I $dir
}
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : {}}] {
    lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The reset synchronizers stay out of the scan chains. Slang names each
# instance's module after its path, so the paths are listed here for the scan
# stage, before flattening drops the module names.
set reset_syncs [tee -q -s result.string select -list-mod {frm_reset_sync$*}]
set stream [open $out/1_synth_reset_sync.txt w]
foreach module [lsort [split [string trim $reset_syncs] "\n"]] {
    puts $stream [regsub "^frm_reset_sync\\\$$design\\." $module ""]
}
close $stream

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc
opt_clean -purge

# FLOPS
# Register cells take the names of their output bits, so equivalence can pair
# them by name.
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $seq_lib -dont_use DFFHQx4* -dont_use DFFLQx4*
opt

# LOGIC
setundef -zero
set constraint_file $out/objects/abc.constr
file mkdir [file dirname $constraint_file]
set stream [open $constraint_file w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $stream "set_load 3.9"
close $stream

set abc_args [list -D $::env(ABC_DELAY) -constr $constraint_file]
foreach lib $cell_libs {
    lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*} {
    lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# NETLIST CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
check -mapped -assert

# REPORTS
file mkdir $out/reports
set stat_args {}
foreach lib [concat $cell_libs $seq_lib $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -q -o $out/reports/1_synth_stat.txt stat {*}$stat_args

proc count {selection} {
    regexp {(\d+) objects} [tee -q -s result.string select -count {*}$selection] -> number
    return $number
}

set stat [tee -q -s result.string stat {*}$stat_args]
regexp {Chip area for (?:top )?module '\\?[^']*': ([0-9.]+)} $stat -> chip_area
set macro_count [count {t:fakeram_256x64 t:fakeregfile_128x64}]
set cell_count [expr {[count t:*_ASAP7_75t_*]}]
set flop_count [count {t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_*}]
set latch_count [count {t:DLL*_ASAP7_75t_* t:DHL*_ASAP7_75t_*}]
set report [open $out/reports/1_synth_cells.txt w]
puts $report [format "%-24s %10d" "standard cells" $cell_count]
puts $report [format "%-24s %10d" "flops" $flop_count]
puts $report [format "%-24s %10d" "latches" $latch_count]
puts $report [format "%-24s %10d" "macros" $macro_count]
puts $report [format "%-24s %10.1f" "area um2 with macros" $chip_area]
foreach {vt tag} {LVT L RVT R SLVT SL} {
    set number [count t:*_ASAP7_75t_$tag]
    puts $report [format "%-24s %10d %6.1f%%" "cells $vt" $number [expr {100.0 * $number / max($cell_count, 1)}]]
}
close $report
puts [exec cat $out/reports/1_synth_cells.txt]

write_verilog -noexpr -nohex -nodec -noattr $out/1_synth.v
