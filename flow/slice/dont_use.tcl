# ----------------------------------------------------------------------------
# dont_use.tcl   cells kept out of repairs
# ----------------------------------------------------------------------------

# Flip-flops of the first threshold only, no weak cells, and no flops that
# lack a scan twin.
set barred {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL* DFFASRH*} {
    lappend barred {*}[get_lib_cells -quiet $pattern]
}
foreach vt [lrange $vt_list 1 end] {
    lappend barred {*}[get_lib_cells -quiet *DF*_ASAP7_75t_[dict get $vt_tag $vt]]
}
set_dont_use $barred
