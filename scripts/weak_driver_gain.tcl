# ============================================================================
# weak_driver_gain.tcl : delay saved by a buffer after weak gates
# ============================================================================
# Each gate drives a load either directly or through an sg13g2_buf_8 at its
# output, at the slow corner, with 0.3 ns at its input. The report gives
# the gate's own output slew on the direct load beside the delay saved.
set platform $::env(PLATFORM_DIR)
set folder   [file join $::env(TMPDIR) weak_driver_gain_[pid]]
set report   $::env(GAIN_REPORT)
file mkdir $folder

# Gate, its switching input and the inputs held at their sensitizing value
set gates {
    sg13g2_nor2_1  A  {B 0}
    sg13g2_nand2_1 A  {B 1}
    sg13g2_nor4_2  A  {B 0 C 0 D 0}
    sg13g2_a22oi_1 A1 {A2 1 B1 0 B2 0}
}

set verilog [open $folder/gain.v w]
set ports {}
set body ""
set index 0
foreach {cell input held} $gates {
    lappend ports in$index direct$index buffered$index
    append body "  input in$index; output direct$index, buffered$index; wire inner$index;\n"
    set pins [list ".$input\(in$index\)"]
    foreach {pin value} $held {
        lappend pins ".$pin\(1'b$value\)"
    }
    append body "  $cell direct_gate$index ([join $pins {, }], .Y(direct$index));\n"
    append body "  $cell buffered_gate$index ([join $pins {, }], .Y(inner$index));\n"
    append body "  sg13g2_buf_8 buffer$index (.A(inner$index), .X(buffered$index));\n"
    incr index
}
puts $verilog "module gain ([join $ports {, }]);\n$body\endmodule"
close $verilog

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $::env(LIB_SLOW)
read_verilog $folder/gain.v
link_design gain
create_clock -name virtual -period 10
set_input_delay 0 -clock virtual [all_inputs]
set_input_transition 0.3 [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]

proc arrival {port} {
    sta::redirect_string_begin
    report_checks -to [get_ports $port] -path_delay max -digits 4
    set text [sta::redirect_string_end]
    if {![regexp {(\S+)\s+data arrival time} $text -> time]} {
        puts "FAIL  no path to $port"
        exit 1
    }
    return $time
}

set stream [open $report w]
puts $stream [format "%-16s %8s %10s %10s %10s %8s" gate load_pF slew_ns direct_ns buffered_ns gain_ns]
set index 0
foreach {cell input held} $gates {
    foreach load {0.02 0.04 0.06 0.08 0.10 0.12 0.15 0.20} {
        set_load $load [get_ports [list direct$index buffered$index]]
        set direct   [arrival direct$index]
        set buffered [arrival buffered$index]
        set slew [get_property [get_pins direct_gate$index/Y] slew_max]
        puts $stream [format "%-16s %8.2f %10.3f %10.3f %10.3f %+8.3f" $cell $load \
            $slew $direct $buffered [expr {$direct - $buffered}]]
    }
    incr index
}
close $stream
file delete -force $folder
exit 0
