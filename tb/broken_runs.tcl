# ===========================================================================
# broken_runs.tcl : bench checks seen to fail on broken RTL copies
# ===========================================================================

# Settings
# Run by tclsh from the project's root, as taps_runs.tcl is. Each case
# copies the RTL into a scratch folder, breaks one line of one file, and
# runs one bench scenario on the copy. A case passes when its run fails
# with the message that the check under test prints.
set sim    $::env(CHECK_SIM)
set rtl    $::env(CHECK_RTL)
set work   [file normalize $::env(CHECK_WORK)]
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root   [pwd]
set period 6.172

proc fail {message} {
    puts "broken runs: $message"
    puts "BROKEN RUNS FAIL"
    exit 1
}

# Cases
# name, file, line as written, line as broken, plusargs, expected message
set cases {
    c1_one_access
    xtc_linebuf.v
    {    wire       odd_entered   = col_we &&  col_index[0];}
    {    wire       odd_entered   = col_we && !col_index[0];}
    {+case=coef_race}
    {C1: line-buffer macro u_lb[0-3] is read and written at one edge}

    c1_read_first
    xtc_linebuf.v
    {    wire [7:0] read_address  = (col_index >= LAST_READ_AHEAD) ? 8'd0 : col_index[9:2] + 8'd1;}
    {    wire [7:0] read_address  = (col_index >= LAST_READ_AHEAD) ? 8'd0 : col_index[9:2] - 8'd1;}
    {+case=coef_race}
    {C1: word [0-9]+ of line slot [01] is written in pass [0-9]+ before its read}

    c4_no_meet
    xtc_pktdec.v
    {                if (state_q == IDLE) begin}
    {                if (1'b1) begin}
    {+case=coef_race}
    {C4: a COEF row write and a coefficient read meet at one edge}

    c16_async_write_enable
    xtc_pktdec.v
    {    // coef_wr_en writes the coefficient macros, so its reset is synchronous
    always @(posedge clk) begin}
    {    // coef_wr_en writes the coefficient macros, so its reset is synchronous
    always @(posedge clk or negedge rst_n) begin}
    {+case=coef_race}
    {\[pixel\] expected entry}

    capture_no_bypass
    xtc_rst.v
    {    assign rst_sync_n = test_mode ? rst_n : sync_q[1];}
    {    assign rst_sync_n = sync_q[1];}
    {+case=coef_race +mode=capture}
    {\[reset\] pix_in_ready is not 1 at edge 1 after rst_n rose}
}

set failed 0
foreach {name target written broken plusargs message} $cases {
    set folder $work/$name
    file delete -force $folder
    file mkdir $folder/rtl

    # RTL copy with one line broken
    foreach source $rtl {
        file copy $source $folder/rtl/[file tail $source]
    }
    set file [open $folder/rtl/$target]
    set text [read $file]
    close $file
    set at [string first $written $text]
    if {$at < 0 || [string first $written $text [expr {$at + 1}]] >= 0} {
        fail "$name: the line to break is not in $target exactly once"
    }
    set text [string replace $text $at [expr {$at + [string length $written] - 1}] $broken]
    set file [open $folder/rtl/$target w]
    puts -nonewline $file $text
    close $file

    # Sources
    set list [open $folder/files.f w]
    puts $list "+define+FUNCTIONAL"
    puts $list $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
    puts $list $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    puts $list $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    puts $list $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
    puts $list $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
    foreach source $rtl {
        puts $list $folder/rtl/[file tail $source]
    }
    puts $list $root/tb/xtc_tb.sv
    puts $list $root/tb/xtc_checks.sv
    close $list

    # The run must fail, and with the check's own message
    set log $folder/run.log
    set status [catch {
        exec {*}$sim -f $folder/files.f --top xtc_tb {*}$plusargs +period_ns=$period > $log 2>@1
    }]
    set file [open $log]
    set output [read $file]
    close $file
    set passed [expr {!$status && [regexp -line {^BENCH PASS$} $output]}]
    if {$passed || ![regexp -line -- "^.*$message.*$" $output line]} {
        puts "broken runs: $name does not fail with '$message', see $log"
        incr failed
    } else {
        puts "broken runs: $name fails as it should: [string trim $line]"
    }
}

# Verdict
if {$failed > 0} {
    fail "$failed broken copies are not caught"
}
puts "BROKEN RUNS PASS"
