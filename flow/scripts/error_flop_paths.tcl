# worst paths from and into the error flops at SS
proc report_error_flop_paths {paths} {
    set error_flops [get_cells -quiet {u_output.err_i* u_output.err_q*}]
    if {![llength $error_flops]} {
        error "no error flops u_output.err_i and err_q in the database"
    }
    report_checks -path_delay max -from $error_flops -scene slow >> $paths
    report_checks -path_delay max -to $error_flops -scene slow >> $paths
}
