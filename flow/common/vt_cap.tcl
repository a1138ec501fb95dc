# SLVT only where timing asks for it

# ABC maps to whichever threshold voltage is fastest, and gave over a third of
# the cells in SLVT, where the specification allows a quarter. Every SLVT cell
# goes back to its LVT twin here, ahead of the floorplan's timing repair,
# whose threshold swap then brings SLVT back on the paths that need it.
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} lvt_name]} continue
    set lvt [$db findMaster $lvt_name]
    if {$lvt eq "NULL"} {
        error "vt_cap.tcl: no LVT twin for $name"
    }
    $inst swapMaster $lvt
    incr swapped
}
puts "vt_cap: $swapped SLVT cells now LVT"

# constants behind inverters and buffers, before the flow splits the ties
source $::env(KDET_TIE_CONSTANTS)
