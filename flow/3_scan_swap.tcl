source [file join [file dirname [info script]] common.tcl]

# The constraints are read after the swap, since rebuilt flops would drop every exception
# that names them.
load_stage $build_dir/2_pdn.odb 0
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# SWAP
# The scan twins have two more pins, so each flop is rebuilt under its own name with the same
# place, fence and nets. SI takes the functional D net until the chains are stitched, which
# keeps the pin timed.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+x\d+)(_ASAP7_75t_\w+)$} $master_name -> kind suffix]} continue
    if {![dict exists $scan_swap $kind]} continue
    set scan_master [[ord::get_db] findMaster [dict get $scan_swap $kind]$suffix]
    if {$scan_master eq "NULL"} {
        lappend missing [dict get $scan_swap $kind]$suffix
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets D]
    if {$group ne "NULL"} { $group addInst $scan_inst }
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    if {$status ne "NONE"} { $scan_inst setPlacementStatus $status }
    incr swapped
}
if {[llength $missing]} { stage_error "no scan twin in the libraries: [lsort -unique $missing]" }

# No ASAP7 scan flop has an asynchronous reset, so the reset synchronizers stay out of the
# chains. Any other flop without a scan input stops the stage.
set plain {}
set exempt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm SI] ne "NULL"} continue
    if {[string match ICG* [$master getName]]} continue
    if {[regsub {_ASAP7_75t_\w+$} [$master getName] {}] in $scan_exempt} {
        incr exempt
        continue
    }
    lappend plain [$inst getName]
}
puts "flops swapped to scan: $swapped, left out of scan: $exempt"
if {[llength $plain]} { stage_error "[llength $plain] sequential cells have no scan input, first [lindex $plain 0]" }

global_connect
constrain_stage

finish_stage 3_scan_swap
