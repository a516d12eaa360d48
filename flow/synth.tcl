yosys -import

set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl

set lib_dir $platform/lib/NLDM
set logic_libs {}
foreach vt {L R} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[subst $group]
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DFFLQN*}

# cells and macros as black boxes
foreach lib [concat $logic_libs $flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] {
  read_liberty -lib -overwrite $lib
}
foreach master $macro_masters {
  if {$master ne "ns_tile"} {
    read_liberty -lib -overwrite $lib_dir/$master.lib
  }
}

# design
set slang_args [list --keep-hierarchy --ignore-assertions --top $design]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Hardened blocks keep their own parameters, and the netlist reader of
# OpenROAD takes no parameters on an instance, so they are dropped here.
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# generic synthesis, hierarchy kept for the per-unit report
synth -top $design -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# mapping, with flops named after their registers
yosys rename -wire

# The second synchronizer stage drives the output port, whose name would
# replace the register's, so its flop is named after stage_2 again.
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  if {![string match sync_2ff* $module]} {
    continue
  }
  yosys cd $module
  yosys rename q\$_DFF_P_ stage_2\$_DFF_P_
  yosys cd ..
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
# ABC's default script spends minutes in fraiging the multipliers, so a
# shorter delay script is given.
set abc_script "+strash;dc2;&get,-n;&dch,-f;&nf,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p"
abc -D $clock_period -constr $constraints -script $abc_script {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge

# reports and netlist
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args -liberty $flop_lib -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# per-unit cell counts, clock gates left out
set handle [open $build/reports/synth_stat.txt]
set stat [read $handle]
close $handle
set units [open $build/reports/synth_units.txt w]
set inside 0
foreach line [split $stat "\n"] {
  if {[string match "*=== design hierarchy ===*" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s+\d+\s+\S+\s+\S} $line] && ![string match *clock_gate* $line]} {
    puts $units $line
  }
}
close $units
