# Synthesis of cpr_top

yosys -import

# Settings
set top           $::env(DESIGN_TOP)
set out_dir       $::env(OUT_DIR)
set report_dir    $::env(REPORT_DIR)
set liberty_files $::env(LIBS_SS)
set dont_use      $::env(DONT_USE)

# ABC maps against the real period at the slow corner.
set clock_period_ps 1000

# Flops and ties in LVT, as in the partition: their clock-to-output sits on
# every path, and SLVT is held to 28% of all cells.
set register_vt L

# Hard macros at this level
set black_boxes {cpr_subc fakeregfile_64x64}

# Registers that must stay one per destination: the broadcast's stage-4
# repeaters (equal copies of f_m and of the load marker, placed toward each
# partition).
set kept_registers {s4_phase_q s4_freq_q s4_load_q s4_adj_q}

file mkdir $out_dir $report_dir

# Kit cells as black boxes, for the clock gate wrapper
foreach lib $liberty_files {
  read_liberty -lib -overwrite $lib
}

# Elaborate
set black_box_args {}
foreach module $black_boxes {
  lappend black_box_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy \
  --top $top {*}$black_box_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
yosys proc

# Black boxes present
foreach module $black_boxes {
  set found [string trim [tee -q -s result.string select -list t:$module]]
  if {$found eq ""} {
    error "no instance of $module"
  }
}

# Keep repeater registers apart
set kept 0
foreach pattern $kept_registers {
  set cells [tee -q -s result.string select -list w:$pattern %ci1 t:*dff* %i]
  set cells [lsearch -all -inline -not [split [string trim $cells] "\n"] {}]
  if {![llength $cells]} {
    error "no register drives $pattern"
  }
  foreach cell $cells {
    setattr -set keep 1 $cell
    incr kept
  }
}
log "kept registers: $kept"

# Generic synthesis
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Name flops after their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops
set seq_lib [lsearch -inline -glob $liberty_files *SEQ_${register_vt}VT_SS*]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Combinational mapping
# The partition's ABC script: delay mapping with three flavours offered.
set abc_script $out_dir/synth.abc
set handle [open $abc_script w]
puts $handle [join {
  "&get -n" "&st" "&dch" "&nf" "&st" "&syn2" "&if -g -K 6" "&synch2" "&nf"
  "&st" "&syn2" "&if -g -K 6" "&synch2" "&nf" "&put"
  "buffer -c" "topo" "stime -c" "upsize -c" "dnsize -c"
} "\n"]
close $handle

set constraints $out_dir/synth.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_R"
puts $handle "set_load 5.0"
close $handle

set liberty_args {}
foreach lib $liberty_files {
  lappend liberty_args -liberty $lib
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $clock_period_ps
opt_clean -purge

# Constants and names
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell TIEHIx1_ASAP7_75t_$register_vt H \
  -locell TIELOx1_ASAP7_75t_$register_vt L

# Black-box instances without parameters
# The frontend records the partition's defaults (and genvars) on each
# instance; the placed views take none, and OpenROAD's reader would carry them.
foreach module $black_boxes {
  set dump_file $out_dir/synth_params_$module.txt
  tee -q -o $dump_file dump t:$module
  set handle [open $dump_file r]
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} [read $handle]] {
    lappend names $name
  }
  close $handle
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Reports
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Count cells
source $::env(FLOW_DIR)/scripts/common/cell_count.tcl
set masters {}
set handle [open $out_dir/1_synth.v r]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+(\S+_ASAP7_75t_\S+)\s+\S+\s*\($} $line -> master]} {
    lappend masters $master
  }
}
close $handle
set counts [count_cells $masters]
set handle [open $report_dir/synth_cells.txt w]
puts $handle [format_cell_counts "Synthesized cells, $top (partitions and SRAMs aside)" $counts]
close $handle
log [format_cell_counts "Synthesized cells, $top (partitions and SRAMs aside)" $counts]
