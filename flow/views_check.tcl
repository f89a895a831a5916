source [file join [file dirname [info script]] backend_setup.tcl]

# abstract and models, read as a parent block reads them
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEWS_DIR)/$top.lef
set master [[ord::get_db] findMaster $top]
set pins [lmap mterm [$master getMTerms] {$mterm getName}]
puts "abstract: [llength $pins] pins"

foreach corner $::env(VIEWS_CORNERS) {
    set model $::env(VIEWS_DIR)/${top}_$corner.lib
    read_liberty $model
    set cell [[sta::find_liberty ${top}_$corner] find_liberty_cell $top]
    if {$cell eq "NULL"} {
        error "$model has no cell $top"
    }

    # bus members count one each, as they do in the abstract
    set ports 0
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {![$port is_bus]} {
            incr ports
            continue
        }
        set members [$port member_iterator]
        while {[$members has_next]} {
            $members next
            incr ports
        }
        $members finish
    }
    $iterator finish

    set missing {}
    foreach pin $pins {
        if {[$cell find_liberty_port $pin] eq "NULL"} {
            lappend missing $pin
        }
    }
    puts "$corner model: $ports ports, [llength $missing] abstract pins without a port"
    if {$ports != [llength $pins] || [llength $missing] > 0} {
        error "$model does not match the abstract: $ports ports for [llength $pins] pins, missing [lrange $missing 0 4]"
    }
}
