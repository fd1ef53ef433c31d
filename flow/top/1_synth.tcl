# ==============================================================================
# 1_synth.tcl
# Hierarchical Yosys synthesis of cc_top
# ==============================================================================

yosys -import
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set build   $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

set lvt_libs {}
foreach lib [corner_libs ss] {
    if {[string match *_LVT_* $lib]} { lappend lvt_libs $lib }
}
set seq_lib [lsearch -inline $lvt_libs *SEQ*]
set macro_libs [concat [lsearch -all -inline [corner_libs ss] *fakeram*] $::env(SLICE_VIEWS)/cc_slice_ss.lib]

# Flops map to DFFHQN first and become scan flops below. ICGs come only from the RTL.
set dont_use {}
foreach pattern [concat [lsearch -all -inline -not $dont_use_cells DFFHQN*] SDF* ICG*] {
    lappend dont_use -dont_use $pattern
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

foreach lib [concat $lvt_libs $macro_libs] { read_liberty -lib $lib }

set blackboxes {}
foreach name [list $slice_name fakeram_256x128 fakeram_256x64 ICGx2_ASAP7_75t_L] {
    lappend blackboxes --blackboxed-module $name
}
read_slang --top $design_name --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$blackboxes {*}$::env(TOP_RTL)
setattr -unset init
hierarchy -check -top $design_name

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

synth -top $design_name -run :fine

# Units keep their boundaries, so placement can find their cells by name.
setattr -mod -unset keep_hierarchy *
foreach module $keep_modules {
    setattr -mod -set keep_hierarchy 1 "$module*"
}
tee -o $reports/1_synth_modules.rpt ls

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
# splitnets adds its wires in the memory order of the wires it splits, which
# changes from run to run and reached the names of the insbuf buffers below.
# The design is sorted by name here so that the netlist repeats.
sort
opt_clean -purge

tee -q -o $reports/1_synth_units.rpt stat -liberty $seq_lib {*}$abc_libs -top $design_name

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Every flop becomes SDFH with SI low and SE on scan_en. SDFH has only QN, as
# DFFHQN has, so the data path keeps its polarity and chains invert. The units
# are flattened with a slash between levels, so their cells keep the instance
# path that OpenROAD gives a hierarchical netlist (u_egress/...).
foreach module [split [string trim [tee -q -s result.string select -list-mod =A:keep_hierarchy]] "\n"] {
    if {$module eq "" || $module eq $design_name} continue
    yosys cd $module
    yosys rename -enumerate -pattern cell% c:*
    yosys cd ..
}
setattr -mod -unset keep_hierarchy *
flatten -separator /
techmap -map $::env(FLOW_DIR)/top/scan_map.v
opt_clean

yosys cd $design_name
set scan_flops [tee -q -s result.string select -list t:${scan_flop_prefix}*]
foreach flop [split [string trim $scan_flops] "\n"] {
    yosys connect -port [string range $flop [string length $design_name/] end] SE $scan_enable_port
}
yosys cd ..
select -assert-none t:DFF*

hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ------------------------------------------------------------------------------
# Checks and netlist
# ------------------------------------------------------------------------------

tee -q -o $reports/1_synth_check.rpt check -mapped
tee -q -o $reports/1_synth_stat.rpt stat -liberty $seq_lib {*}$abc_libs -top $design_name
check -assert -mapped
write_verilog -noexpr -nohex -nodec -noattr $build/1_synth.v
