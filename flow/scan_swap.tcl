# Scan flops in place of the plain ones, before the power grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

# The RTL's clock gates take test_mode | scan_en on their test enable. Gates that
# synthesis added have it tied low, which would stop their registers in scan shift,
# so they are moved onto the same net.
set test_enables {}
set tied_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate} {
        continue
    }
    set net [[$inst findITerm SCE] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tielo [[[$driver getInst] getMaster] getName]]} {
        lappend tied_gates $inst
    } elseif {[lsearch -exact $test_enables [$net getName]] < 0} {
        lappend test_enables [$net getName]
    }
}
if {[llength $test_enables] != 1} {
    error "clock gates of the RTL use [llength $test_enables] test enable nets: $test_enables"
}
set test_enable [$block findNet [lindex $test_enables 0]]
foreach inst $tied_gates {
    set pin [$inst findITerm SCE]
    $pin disconnect
    $pin connect $test_enable
}

# Each sg13g2_dfrbp_1 becomes the scan flop of the same name, with its scan enable on
# scan_en. The scan data pins stay open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} {
        continue
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "$name.scan"]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$scan_inst findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

# No register of another kind may be left out of the chains.
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && [$master getName] ni [list $scan_flop $clock_gate]} {
        lappend others [$inst getName]
    }
}
if {[llength $others]} {
    error "registers without a scan twin: [lrange $others 0 9]"
}
puts "scan swap: $swapped flops, [llength $tied_gates] clock gates moved to [$test_enable getName]"
