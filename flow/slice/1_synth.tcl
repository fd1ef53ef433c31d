# ==============================================================================
# 1_synth.tcl
# Yosys synthesis of cc_slice to ASAP7 scan cells
# ==============================================================================

yosys -import
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/slice/settings.tcl

set build   $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

set lvt_libs {}
foreach lib [corner_libs ss] {
    if {[string match *_LVT_* $lib]} { lappend lvt_libs $lib }
}
set seq_lib [lsearch -inline $lvt_libs *SEQ*]
set macro_libs [lsearch -all -inline [corner_libs ss] *fakeram*]

# Flops map to DFFHQN first and become scan flops below. ICGs come only from the RTL.
set dont_use {}
foreach pattern [concat [lsearch -all -inline -not $dont_use_cells DFFHQN*] SDF* ICG*] {
    lappend dont_use -dont_use $pattern
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

foreach lib [concat $lvt_libs $macro_libs] { read_liberty -setattr liberty_cell -lib $lib }

set blackboxes {}
foreach name {fakeram_256x128 fakeram_256x64 ICGx2_ASAP7_75t_L} {
    lappend blackboxes --blackboxed-module $name
}
read_slang --top $design_name \
    --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$blackboxes {*}$::env(SLICE_RTL)
setattr -unset init
hierarchy -check -top $design_name

# The register arrays of cc_issue are mapped to flops before synth, one word
# per element, with no read register absorbed. Synth's opt_mem_widen would
# join elements into wide words and name the flops by those words, which the
# rtl check then pairs with the wrong RTL bits.
procs
memory -nowiden -nordff

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

synth -top $design_name -run :fine

# The plan's units keep their modules, so cells can be counted per unit.
# Small modules such as the carry-save trees dissolve into their unit: ABC
# sets its delay target per module, and a tree mapped alone hides its share
# of a register-to-register path from the adder that follows it.
setattr -mod -unset keep_hierarchy *
foreach unit $kept_units {
    setattr -mod -set keep_hierarchy 1 "$unit*"
}
synth -top $design_name -flatten -run coarse:fine
# Adders and comparators get parallel-prefix carries. The default ripple
# carry left 24 levels on the 32-bit send limit and timestamp paths.
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $design_name -run fine: -noabc
chformal -remove
renames -wire
opt -purge

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

# No adder map: full and half adders from the kit are slower than what ABC builds.
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_L"
puts $handle "set_load 3.0"
close $handle

set abc_libs {}
foreach lib $lvt_libs { lappend abc_libs -liberty $lib }
abc -D $abc_delay_target {*}$abc_libs {*}$dont_use -constr $constraints
splitnets
opt_clean -purge

# ------------------------------------------------------------------------------
# Unit report
# ------------------------------------------------------------------------------

tee -q -o $reports/1_synth_units.rpt stat -liberty $seq_lib {*}$abc_libs -top $design_name

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Every flop becomes SDFH with SI low and SE on scan_en. SDFH has only QN, as
# DFFHQN has, so the data path keeps its polarity and chains invert.
# Cells of each kept unit get public names first, so that after flattening
# they keep the unit's instance name as a prefix.
foreach module [split [string trim [tee -q -s result.string select -list-mod =A:keep_hierarchy]] "\n"] {
    if {$module eq "" || $module eq $design_name} continue
    yosys cd $module
    yosys rename -enumerate -pattern cell% c:*
    yosys cd ..
}
setattr -mod -unset keep_hierarchy *
flatten
techmap -map $::env(FLOW_DIR)/slice/scan_map.v
opt_clean

yosys cd $design_name
set scan_flops [tee -q -s result.string select -list t:${scan_flop_prefix}*]
foreach flop [split [string trim $scan_flops] "\n"] {
    set cell [lindex [split $flop /] end]
    yosys connect -port $cell SE $scan_enable_port
}
yosys cd ..

hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ------------------------------------------------------------------------------
# Checks and netlist
# ------------------------------------------------------------------------------

tee -q -o $reports/1_synth_check.rpt check -mapped
tee -q -o $reports/1_synth_stat.rpt stat -liberty $seq_lib {*}$abc_libs
check -assert -mapped
write_verilog -noexpr -nohex -nodec -noattr $build/1_synth.v
