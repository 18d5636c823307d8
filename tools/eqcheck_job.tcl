lassign $argv top work_dir
set libraries [lrange $argv 2 end]

# netlist copy
# Scan inputs stay open until the chains are stitched. With scan_en held low they select nothing,
# but eqcheck refuses an open input, so the copy ties them low.
set in [open $work_dir/in/layout_raw.v]
set statements [split [read $in] ";"]
close $in
set tied 0
set fixed {}
foreach statement $statements {
    if {[regexp {^\s*SDFHx\d_ASAP7_75t_\w+ } $statement] && ![string match *.SI(* $statement]} {
        regsub {\.SE\(} $statement ".SI(1'b0),\n    .SE(" statement
        incr tied
    }
    lappend fixed $statement
}
set out [open $work_dir/in/layout.v w]
puts -nonewline $out [join $fixed ";"]
close $out
puts "eqcheck job: $tied open scan inputs tied low in the netlist copy"

# unknown values of the reference
set golden_x free
set findings [open $work_dir/in/reference.v.found]
while {[gets $findings line] >= 0} {
    if {[regexp {^(x|undriven|full_case|parallel_case) } $line]} {
        set golden_x dont_care
        puts "eqcheck job: $line"
    }
}
close $findings

set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/layout.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'hclk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 8"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
close $job
