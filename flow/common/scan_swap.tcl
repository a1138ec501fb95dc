# Scan flops in place of the plain ones

# Yosys maps every register to DFFHQN (DFFHQx4 is barred, since it has no scan
# twin), so each one becomes the SDFH of the same drive and threshold voltage.
# SE goes to the scan_en port. Until the chains are stitched, SI takes the
# flop's own QN: that loads each QN about as a chain will, with no tie cells.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    error "scan_swap.tcl: no scan_en port"
}
set scan_en_net [$scan_en_port getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} continue
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no SDFHx${drive} for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_qn"]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# A flop that is neither swapped nor a scan flop would leave a hole in a chain.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        error "scan_swap.tcl: [$inst getName] is a $master_name, which has no scan twin"
    }
}
puts "scan_swap: $swapped flops now scan flops"
