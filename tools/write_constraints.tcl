define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SOURCE)
write_sdc $::env(CONSTRAINTS_OUTPUT)
