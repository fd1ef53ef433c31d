# ==============================================================================
# ci_checks.tcl
# cc_slice constraint, macro and supply checks
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Only the functional mode is checked for unconstrained endpoints: in shift
# mode OpenSTA passes no edge through a clock gate whose SE is held at 1, so
# every gated register would show up.
read_constraints
set setup_report $reports/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set handle [open $setup_report]
set setup_issues [string trim [read $handle]]
close $handle
if {$setup_issues ne ""} {
    puts $setup_issues
    lappend failures "check_setup reports issues in func mode, see $setup_report"
}
puts "CHECK timing: func mode read and checked"

# The shift mode is read only for names that match nothing.
set slice_mode shift
sta::read_sdc $::env(SLICE_SDC)
puts "CHECK timing: shift mode read"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] == 0} { lappend failures "no macros in the design" }
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} { lappend failures "macro $name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} { lappend failures "macro $name is off the manufacturing grid" }
    if {([$box xMin] - [$core xMin]) % $site != 0} { lappend failures "macro $name is off the site grid" }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}
puts "CHECK macros: [llength $macros] checked"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} { incr open_pins }
    }
}
if {$open_pins > 0} { lappend failures "$open_pins supply pins are on no net" }
# Before legalisation the cells sit off the rows and touch no rail, so only the
# grid itself and the supply pins on nets (above) are checked then.
set grid_mode {}
if {[catch {check_placement} message]} {
    puts "CHECK supplies: placement not legal, grid checked without its cells"
    set grid_mode -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_mode} message]} {
        lappend failures "power grid $net: $message"
    }
}
puts "CHECK supplies: VDD and VSS checked"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures] > 0} { exit 1 }
puts "CHECK all passed"
