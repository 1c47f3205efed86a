# A placed lane with three floorplan faults, for check_floorplan to reject:
# a text bank turned R180, the clock pin moved to the south edge, and one scan
# flop cut out of its chain.
read_db $::env(RUN_DIR)/place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *text_ring* [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
        break
    }
}

set box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
place_pin -pin_name clk -layer M5 -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] 0] -force_to_die_boundary

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_db $::env(RUN_DIR)/bad_floorplan.odb
