yosys -import

set lib_dir $::env(LIB_DIR)
set scan_dir $::env(SCAN_DIR)

# LOGIC CELLS
# Yosys builds each cell from its Liberty function, flop or latch group.
set gates {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_TT_nldm_211120 INVBUF_%s_TT_nldm_220122 OA_%s_TT_nldm_211120 SIMPLE_%s_TT_nldm_211120 SEQ_%s_TT_nldm_220123} {
        set lib $lib_dir/asap7sc7p5t_[format $group $vt].lib
        read_liberty -ignore_miss_func $lib
        set stream [open $lib]
        lappend gates {*}[regexp -all -inline {cell \((ICG\w+)\)} [read $stream]]
        close $stream
    }
}
write_verilog -noattr $scan_dir/cells.v

# CLOCK GATES
# read_liberty skips the ICG cells, whose state table it cannot read. Each
# gets the same model: a latch open while CLK is low holds ENA or SE.
set stream [open $scan_dir/cells.v a]
foreach {match name} $gates {
    puts $stream "
module $name (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule"
}
close $stream
