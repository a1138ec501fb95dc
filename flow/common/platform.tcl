# Read by every stage before the libraries and the SDC

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Each stage hands the project's own SDC on to the next, in place of the one
# that OpenSTA writes. write_sdc names registers with bus brackets in a form
# that read_sdc cannot match, so the exceptions on the synchronizers would be
# lost after the first stage. Once the clock tree exists, the next stage must
# know it too, because the port delays then refer to the tree's mean arrival.
proc ::orfs_write_sdc {output_file} {
    if {!$::env(WRITE_ODB_AND_SDC_EACH_STAGE)} {
        return
    }
    set file [open $output_file w]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        puts $file "set ::clock_tree_built 1"
    }
    puts $file "source $::env(KDET_SDC)"
    close $file
}
