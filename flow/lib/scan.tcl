# ----------------------------------------------------------------------------
# scan.tcl    Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------
#
# The ASAP7 scan flops (SDFH) have only QN, like the DFFHQN cells that they
# replace, so every chain inverts from one flop to the next. No scan flop has
# an asynchronous reset, and the RTL uses none.

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each DFFHQNxN is replaced by SDFHxN of the same threshold and name. SE goes
# to the scan enable port, SI is left open until the chains are stitched.
# Spare cells keep their tie-offs.
proc scan_swap {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $::scan_enable] getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]
            || [string match spare_* [$inst getName]]} {
            continue
        }
        set scan_master [$db findMaster SDFHx$drive$suffix]
        if {$scan_master eq "NULL"} {
            error "scan_swap: no scan twin SDFHx$drive$suffix for [$inst getName]"
        }

        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan_swap: $swapped flops replaced by scan flops"
    return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The flops whose D is driven by the reset port, through buffers only: the
# first stages of the reset synchronizer, on which no chain may end
proc scan_reset_first_stages {} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [[$block findBTerm $::reset_port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[string match BUF* $master_name]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Flops are cut into vertical stripes of equal count, one chain a stripe.
# Each chain climbs the west half of its stripe and comes down the east
# half, so that it starts and ends near the scan pins on the south edge.
# Spare flops stay off the chains, with SI on their tie net, until a fix
# uses them.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set chains $::scan_chains

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    if {$total < 2 * $chains} {
        error "scan_stitch: $total scan flops for $chains chains"
    }
    set first_stages [scan_reset_first_stages]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set stripe [lrange $flops [expr {$chain * $total / $chains}] \
                        [expr {($chain + 1) * $total / $chains - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set up   [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
        set order [lmap entry [concat $up $down] { lindex $entry 0 }]

        # A chain that would end on a synchronizer's first stage ends one
        # flop later, on the flop that came before it
        if {[lindex $order end] in $first_stages} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }

        set scan_in  [$block findBTerm "$::scan_in_port\[$chain\]"]
        set scan_out [$block findBTerm "$::scan_out_port\[$chain\]"]
        set net [$scan_in getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
                $qn connect $net
            }
        }

        # The tie cell and buffers that held the scan output low go, with
        # their nets, once nothing reads them
        set dead [list [[$scan_out getNet] getName]]
        $scan_out disconnect
        $scan_out connect $net
        while {[llength $dead]} {
            set old [$block findNet [lindex $dead 0]]
            set dead [lrange $dead 1 end]
            if {$old eq "NULL" || [llength [$old getBTerms]]
                || [lsearch -exact [lmap iterm [$old getITerms] { $iterm isInputSignal }] 1] >= 0} continue
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend dead [[$input getNet] getName]
                    }
                }
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $old
        }
    }
    puts "scan_stitch: $total scan flops in $chains chains"
}
