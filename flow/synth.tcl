source $::env(SCRIPTS_DIR)/synth_preamble.tcl

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Mapping uses the standard cells of the listed Vts only. Macros and the
# port-driver library are loaded as black boxes and never mapped to.
set map_libs {}
foreach lib $::env(LIB_FILES) {
  foreach vt $::env(SYNTH_MAP_VT) {
    if {[string match "*asap7sc7p5t_*_${vt}_*" [file tail $lib]]} {
      lappend map_libs $lib
    }
  }
}
if {![llength $map_libs]} {
  error "no standard-cell library for the Vts $::env(SYNTH_MAP_VT)"
}
set flop_lib [lsearch -inline -glob $map_libs "*_SEQ_[lindex $::env(SYNTH_MAP_VT) 0]_*"]

set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# Connect the test enable of every inserted clock gate to the test port,
# adding the port to each kept module on the way up to the top.
proc add_test_port {module port top} {
  if {[llength [tee -q -s result.string select -list "=$module/i:$port"]]} {
    return
  }
  if {$module eq $top} {
    error "$top has no input $port"
  }
  if {[llength [tee -q -s result.string select -list "=$module/w:$port"]]} {
    error "$module has a net $port that is not an input"
  }
  yosys add -input $port 1 =$module
}

proc connect_test_enable {cell port top} {
  set wanted {}
  foreach path [tee -q -s result.string select -list {*/$auto$clockgate*} "*/t:$cell" %i] {
    set split [string first / $path]
    dict lappend wanted [string range $path 0 [expr {$split - 1}]] [string range $path [expr {$split + 1}] end]
  }
  set done {}
  set queue [dict keys $wanted]
  while {[llength $queue]} {
    set queue [lassign $queue module]
    if {$module in $done} {
      continue
    }
    lappend done $module
    add_test_port $module $port $top

    if {[dict exists $wanted $module]} {
      yosys cd $module
      foreach gate [dict get $wanted $module] {
        yosys connect -port $gate SE $port
      }
      yosys cd
    }
    if {$module eq $top} {
      continue
    }

    foreach path [tee -q -s result.string select -list "t:$module"] {
      set split [string first / $path]
      set parent [string range $path 0 [expr {$split - 1}]]
      add_test_port $parent $port $top
      yosys cd $parent
      yosys connect -port [string range $path [expr {$split + 1}] end] $port $port
      yosys cd
      lappend queue $parent
    }
  }
  return [llength [tee -q -s result.string select -list {*/$auto$clockgate*} "*/t:$cell" %i]]
}

# ELABORATED DESIGN
read_checkpoint $results/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# REGISTER ARRAYS
# Equal flops are kept apart, so registered copies stay separate and every
# flop keeps its RTL name.
yosys proc
setattr -set keep 1 {t:$*dff*}
opt -nodffe -nosdff

# Arrays of flops are split into one register per word before the coarse
# memory passes, which would widen or merge the words under the name of the
# first one. The opt above folds their write enables first, which saves about
# 1,300 muxes in the prepath history.
memory_collect
memory_map
setattr -set keep 1 {t:$*dff*}

# COARSE SYNTHESIS
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
if {$::env(SYNTH_HIERARCHICAL)} {
  keep_hierarchy
}
synth -flatten -run coarse:fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete {t:$print}
opt -purge

# CLOCK GATES
# Fewer than four flops on one enable cost more area and tree sinks in a
# gate than their enable muxes do, so those keep the mux.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -min_net_size 4
set gates [connect_test_enable $::env(CLOCK_GATE_CELL) $::env(CLOCK_GATE_TEST_PORT) $top]
puts "Inserted clock gates: $gates"
hierarchy -check -top $top

# FLOPS
setattr -unset keep {t:$_*DFF*}
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
if {$::env(ABC_AREA)} {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge

# TIES AND BUFFERS
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $reports/synth_check.txt check
set stat_args {}
foreach lib $::env(LIB_FILES) {
  lappend stat_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -nohex -nodec $results/1_2_yosys.v
