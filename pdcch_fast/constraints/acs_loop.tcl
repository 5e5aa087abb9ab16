# Path-metric registers of every ACS unit in every engine
set path_metrics {}
foreach register [all_registers -cells] {
    if {[regexp {u_acs[^.]*\.pm\[} [get_full_name $register]]} {
        lappend path_metrics $register
    }
}
