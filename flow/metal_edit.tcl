# ============================================================================
# metal_edit.tcl
# Spare connections of the edit table on the base layout
# ============================================================================

set base   $::env(ECO_BASE)
set eco    $::env(ECO_DIR)
set edits  $::env(ECO_EDITS)
set prefix $::env(SPARE_PREFIX)

foreach lef [concat $::env(LEF_FILES) $::env(SLVT_LEF_FILES) $::env(RVT_LEF_FILES)] {
    read_lef $lef
}
read_db $base/final.odb

set block [ord::get_db_block]

proc pin_of {inst_name pin_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_edit: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "metal_edit: $inst_name has no pin $pin_name"
    }
    return $iterm
}

proc net_of {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "metal_edit: no net $net_name"
    }
    return $net
}

proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "none" : [$net getName]}
}

# ----------------------------------------------------------------------------
# Edit table
# ----------------------------------------------------------------------------
set rows {}
set file [open $edits]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 5} {
        error "metal_edit: $edits: a row has not five columns: $line"
    }
    lappend rows $line
}
close $file
if {![llength $rows]} {
    error "metal_edit: $edits holds no row"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Spares and their tie nets carry dont_touch, which refuses any connection
# change: it is lifted for the edit and set again after it.
set held_objects {}
foreach row $rows {
    lassign $row spare function inputs output replaces
    set objects [list [$block findInst $spare] [$block findNet ${prefix}[lindex [split $spare _] 1]_tie]]
    foreach pair [concat [split $inputs ,] [split $replaces ,]] {
        lassign [split $pair =] target net
        if {$target eq "-"} {
            continue
        }
        lappend objects [$block findNet $net]
        if {[string first / $target] > 0} {
            lappend objects [$block findInst [lindex [split $target /] 0]]
        }
    }
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch] && [lsearch -exact $held_objects $object] < 0} {
            lappend held_objects $object
            $object setDoNotTouch 0
        }
    }
}

# A spare pin on its cluster's tie net stays there; every other input leaves
# the tie net for the net that the table names. The output takes a new net,
# to which the replaced base pins move.
set touched [dict create]
foreach row $rows {
    lassign $row spare function inputs output replaces

    if {![string match "${prefix}*" $spare]} {
        error "metal_edit: $spare is no spare"
    }
    set cluster [lindex [split $spare _] 1]
    set tie     ${prefix}${cluster}_tie

    foreach pair [split $inputs ,] {
        lassign [split $pair =] pin net
        set iterm [pin_of $spare $pin]
        if {[net_name $iterm] ne $tie} {
            error "metal_edit: $spare/$pin is on [net_name $iterm], not on $tie"
        }
        if {$net eq $tie} {
            continue
        }
        $iterm disconnect
        $iterm connect [net_of $net]
        dict set touched $tie 1
        dict set touched $net 1
    }

    lassign [split $output =] pin net
    set iterm [pin_of $spare $pin]
    if {[net_name $iterm] ne "none"} {
        error "metal_edit: $spare/$pin already drives [net_name $iterm]"
    }
    if {[$block findNet $net] ne "NULL"} {
        error "metal_edit: net $net exists in the base"
    }
    set new_net [odb::dbNet_create $block $net]
    $new_net setSigType SIGNAL
    $iterm connect $new_net
    dict set touched $net 1

    if {$replaces ne "-"} {
        foreach pair [split $replaces ,] {
            lassign [split $pair =] target old
            lassign [split $target /] inst pin
            set iterm [pin_of $inst $pin]
            if {[net_name $iterm] ne $old} {
                error "metal_edit: $target is on [net_name $iterm], not on $old"
            }
            $iterm disconnect
            $iterm connect $new_net
            dict set touched $old 1
        }
    }
    puts "metal_edit: $spare $function, output $net"
}

foreach object $held_objects {
    $object setDoNotTouch 1
}
puts "metal_edit: dont_touch lifted and set again on [llength $held_objects] cells and nets"

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------
# Each touched net loses its wires and is routed whole again; every other
# net keeps its wires as they are.
foreach name [lsort [dict keys $touched]] {
    set net [net_of $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net setWireOrdered 0
}

set file [open $eco/10_edit_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "metal_edit: [llength $rows] spares connected, [dict size $touched] nets to route"

write_db $eco/10_edit.odb
write_def $eco/10_edit.def
