# Instance boxes of a database for the layout picture
read_db $::env(IMAGE_ODB)

set block [ord::get_db_block]
set out [open $::env(IMAGE_TSV) w]
set die [$block getDieArea]
puts $out "die\t-\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\t[$block getDbUnitsPerMicron]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "*TAP*" [$master getName]] || [string match "*FILL*" [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $out "$kind\t[$inst getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}

foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        puts $out "pin\t[$term getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
}
close $out
