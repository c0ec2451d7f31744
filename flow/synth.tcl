# ==============================================================================
# synth.tcl    Flat synthesis with Yosys and read_slang
# ==============================================================================

yosys -import
source flow/setup.tcl
file mkdir $reports

set slow_libs [corner_libs slow]
set cell_lib  [lindex $slow_libs 0]
set lib_args  [concat {*}[lmap lib $slow_libs { list -liberty $lib }]]
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design \
  {*}[concat {*}[lmap sram $srams { list --blackboxed-module $sram }]] \
  {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $design

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

synth -flatten -noabc -top $design \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys rename -wire
opt -purge

# Register-level gates go in ahead of flop mapping. Their test pin is tied low
# here and joined to the root gates' test enable in the scan stage.
clockgate -pos $clock_gate GATE:CLK:GCLK -tie_lo SCE -min_net_size $gate_min_flops

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

techmap -map $platform/cells_latch.v
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

set constr $build/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle

# The flow's area script maps for delay too, and gives faster logic on this
# kit than its speed script
abc -script $::env(FLOW_HOME)/scripts/abc_area.script \
  -D [expr {int($clock_period * 1000)}] -constr $constr \
  {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -o $reports/synth_check.rpt check
tee -o $reports/synth_stat.rpt stat {*}$lib_args
tee -o $reports/synth_stat_unbuffered.rpt stat {*}$lib_args t:* t:sg13g2_buf_* %d
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
