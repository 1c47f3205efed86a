# Constraint and supply checks on the placed block
source $::env(FLOW_DIR)/lib/setup.tcl

load_stage place
estimate_parasitics -placement
file mkdir $run_dir/reports
set failures 0

# Unconstrained endpoints, missing delays, loops
set report $run_dir/reports/check_setup.rpt
check_setup -verbose > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
    puts $text
    incr failures
}

# Supply pins
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            incr failures
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "power grid $net: $message"
        incr failures
    }
}

if {$failures} {
    error "check_constraints: $failures failures"
}
puts "check_constraints: clean"
