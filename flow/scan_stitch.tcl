# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# clock root of a register: the port behind its clock pin, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock of [$inst getName] has no driver"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {$master eq $::clock_gate} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$cell findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            error "clock of [$inst getName] passes $master [$cell getName]"
        }
    }
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

# A synchronizer's first stage (meta) is kept next to the stage it feeds, so that in
# every chain it drives only that register and never a scan output.
set scan_flops {}
set second_stage {}
foreach inst [$block getInsts] {
    if {![string match $scan_flop_sizes [[$inst getMaster] getName]]} {
        continue
    }
    lappend scan_flops $inst
    if {[regexp {(^|\.)meta(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} {
        set loads {}
        foreach pin [[[$inst findITerm Q] getNet] getITerms] {
            if {[$pin isInputSignal]} {
                lappend loads $pin
            }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            error "synchronizer stage [$inst getName] does not feed exactly one register"
        }
        dict set second_stage [$inst getName] [[lindex $loads 0] getInst]
    }
}

# Each link is one register, or a first stage with its second. Links are sorted along a
# serpentine through stripes of the core, one list for each clock.
set stripe 40.0
set followers {}
dict for {first second} $second_stage {
    lappend followers [$second getName]
}
set links {}
foreach inst $scan_flops {
    if {[$inst getName] in $followers} {
        continue
    }
    lassign [clock_root $inst] clock inverted
    if {$inverted} {
        error "[$inst getName] takes the falling edge of $clock"
    }
    lassign [location $inst] x y
    set row [expr {int($y / $stripe)}]
    set key [expr {$row % 2 ? -$x : $x}]
    set link [list $inst]
    if {[dict exists $second_stage [$inst getName]]} {
        lappend link [dict get $second_stage [$inst getName]]
    }
    dict lappend links $clock [list $row $key $link]
}

proc serpentine {items} {
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $items]] { lindex $item 2 }
}

# 15 chains of equal length on clk_dsp, one on hclk
set chains {}
set ordered [serpentine [dict get $links clk_dsp]]
set total 0
foreach link $ordered {
    incr total [llength $link]
}
set chain {}
set count 0
foreach link $ordered {
    lappend chain {*}$link
    incr count [llength $link]
    if {$count * $scan_chains_dsp >= ($total * ([llength $chains] + 1))} {
        lappend chains $chain
        set chain {}
    }
}
set chain {}
foreach link [serpentine [dict get $links hclk]] {
    lappend chain {*}$link
}
lappend chains $chain
if {[dict size $links] != 2 || [llength $chains] != $scan_chains_dsp + 1} {
    error "scan chains: clocks [dict keys $links], [llength $chains] chains"
}

proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
        $pin connect $net
    }
    return $net
}

# scan_in[i] feeds the first register, and the last drives scan_out[i]. The constant
# that the RTL gives scan_out[i] is removed with the buffers that placement put on it.
set lengths {}
set index 0
foreach chain $chains {
    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set constant [$output getNet]
    $output disconnect
    $output connect $net
    while {[llength [$constant getITerms]] == 1 && ![llength [$constant getBTerms]]} {
        set cell [[$constant getFirstOutput] getInst]
        set feed ""
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal]} {
                set feed [$pin getNet]
            }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $constant
        if {$feed eq "" || $feed eq "NULL"} {
            break
        }
        set constant $feed
    }
    lappend lengths [llength $chain]
    incr index
}

puts "scan chains: $lengths"
