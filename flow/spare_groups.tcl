# ----------------------------------------------------------------------------
# spare_groups.tcl   spare group sites and cells, both levels
# ----------------------------------------------------------------------------

# Boxes are {x0 y0 x1 y1} in microns, points {x y}.

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ============================================================================
# Sample points
# ============================================================================

# Grid points that lie in a covered box and in no blocked one.
proc spare_sample_points {covered blocked grid} {
    set points {}
    foreach box $covered {
        lassign $box x0 y0 x1 y1
        for {set y [expr {$y0 + $grid / 2}]} {$y < $y1} {set y [expr {$y + $grid}]} {
            for {set x [expr {$x0 + $grid / 2}]} {$x < $x1} {set x [expr {$x + $grid}]} {
                if {![inside_any $x $y $blocked]} {
                    lappend points [list $x $y]
                }
            }
        }
    }
    lsort -unique $points
}

# ============================================================================
# Sites
# ============================================================================

# A staggered lattice, rows reach apart and points twice the reach apart
# along a row, puts every point of the plane within reach of a lattice
# point.  Lattice points that are no candidate site are dropped, and the
# sample points that they leave uncovered get sites one at a time, each
# chosen among the candidates near the first uncovered point to cover the
# most of them.  Sites that others make redundant are dropped, seeds never.
# Candidates keep a margin from the macros, while the points to cover run
# up to their halos.
proc covered_by {site points reach} {
    lassign $site site_x site_y
    set found {}
    foreach point $points {
        lassign $point x y
        if {abs($x - $site_x) + abs($y - $site_y) <= $reach} {
            lappend found $point
        }
    }
    return $found
}

proc lattice_sites {points candidates seeds reach grid shift_x shift_y} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x_low  [expr {[tcl::mathfunc::min {*}$xs] - $shift_x}]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low  [expr {[tcl::mathfunc::min {*}$ys] - $shift_y}]
    set y_high [tcl::mathfunc::max {*}$ys]

    set sites $seeds
    set row 0
    for {set y $y_low} {$y <= $y_high + $reach} {set y [expr {$y + $reach}]} {
        set offset [expr {$row % 2 ? 0.0 : $reach}]
        for {set x [expr {$x_low - $reach + $offset}]} {$x <= $x_high + $reach} {set x [expr {$x + 2 * $reach}]} {
            foreach point [covered_by [list $x $y] $candidates $grid] {
                if {$point ni $sites} {
                    lappend sites $point
                }
                break
            }
        }
        incr row
    }

    # Holes
    set uncovered $points
    foreach site $sites {
        set uncovered [lmap point $uncovered {
            if {[manhattan $site $point] <= $reach} {
                continue
            }
            set point
        }]
    }
    while {[llength $uncovered]} {
        set best ""
        foreach candidate [covered_by [lindex $uncovered 0] $candidates $reach] {
            set count [llength [covered_by $candidate $uncovered $reach]]
            if {$best eq "" || $count > $best_count} {
                set best $candidate
                set best_count $count
            }
        }
        lappend sites $best
        set uncovered [lmap point $uncovered {
            if {[manhattan $best $point] <= $reach} {
                continue
            }
            set point
        }]
    }

    # Redundant sites
    array set hits {}
    foreach point $points {
        set hits($point) 0
    }
    foreach site $sites {
        foreach point [covered_by $site $points $reach] {
            incr hits($point)
        }
    }
    set kept {}
    foreach site [lreverse $sites] {
        set own [covered_by $site $points $reach]
        set needed [expr {$site in $seeds}]
        foreach point $own {
            if {$hits($point) < 2} {
                set needed 1
                break
            }
        }
        if {$needed} {
            lappend kept $site
        } else {
            foreach point $own {
                incr hits($point) -1
            }
        }
    }
    lsort -real -index 0 [lsort -real -index 1 $kept]
}

# The lattice is tried at several shifts against the logic area, and the
# one that needs the fewest sites is kept.
proc spare_sites {points candidates seeds reach grid {shifts 5}} {
    set best ""
    for {set i 0} {$i < $shifts} {incr i} {
        for {set j 0} {$j < $shifts} {incr j} {
            set sites [lattice_sites $points $candidates $seeds $reach $grid \
                           [expr {2.0 * $reach * $i / $shifts}] [expr {1.0 * $reach * $j / $shifts}]]
            if {$best eq "" || [llength $sites] < [llength $best]} {
                set best $sites
            }
        }
    }
    return $best
}

# ============================================================================
# Groups
# ============================================================================

# Each group is one run of cells centred on its site, inputs on two tie
# cells and outputs open.  Every cell and tie net is dont_touch, so that no
# repair sizes, buffers or removes it; legal placement comes with the next
# stage.  A net takes its dont_touch only once its pins are on it, since
# the database refuses a connection to such a net.
proc insert_spare_groups {block sites kinds high_kinds vt_tag report_file} {
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set kinds [concat {tielo TIELOx1 tiehi TIEHIx1} $kinds]
    set masters {}
    set width 0.0
    foreach {kind cell} $kinds {
        set master [$db findMaster ${cell}_ASAP7_75t_$vt_tag]
        if {$master eq "NULL"} {
            error "no master ${cell}_ASAP7_75t_$vt_tag"
        }
        dict set masters $kind $master
        set width [expr {$width + [$master getWidth] / double($dbu)}]
    }

    set channel [open $report_file w]
    puts $channel [join {group site_x site_y instance master} "\t"]
    set index 0
    foreach site $sites {
        lassign $site site_x site_y
        set prefix [format "spare_g%02d" $index]
        set low    [odb::dbNet_create $block ${prefix}_low]
        set high   [odb::dbNet_create $block ${prefix}_high]
        set x      [expr {$site_x - $width / 2}]
        foreach {kind cell} $kinds {
            set master [dict get $masters $kind]
            set inst   [odb::dbInst_create $block $master ${prefix}_$kind]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                switch -- [$mterm getIoType] {
                    INPUT {
                        $iterm connect [expr {$kind in $high_kinds ? $high : $low}]
                    }
                    OUTPUT {
                        if {$kind eq "tielo"} {
                            $iterm connect $low
                        } elseif {$kind eq "tiehi"} {
                            $iterm connect $high
                        }
                    }
                }
            }
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($site_y * $dbu)}]
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            set x [expr {$x + [$master getWidth] / double($dbu)}]
            puts $channel [join [list $prefix [format %.3f $site_x] [format %.3f $site_y] \
                [$inst getName] [$master getName]] "\t"]
        }
        $low  setDoNotTouch 1
        $high setDoNotTouch 1
        incr index
    }
    close $channel
    return $index
}
