# Synthesis of cpr_subc

yosys -import

# Settings
set top           $::env(DESIGN_TOP)
set out_dir       $::env(OUT_DIR)
set report_dir    $::env(REPORT_DIR)
set eb_depth      $::env(EB_DEPTH)
set liberty_files $::env(LIBS_SS)
set dont_use      $::env(DONT_USE)

# ABC maps against the real period at the slow corner.
set clock_period_ps 1000

# Flops and ties in LVT: their clock-to-output sits on every path, and SLVT is
# held to 28% of all cells.
set register_vt L

# Registers that must stay one per rotator: the cos and sin copies at c8 and
# c0 (each feeds one rotator only), and the Gray pointers that cross domains
# (equal to a bit of the binary count at some depths).
set kept_registers {
  cos_c8_q sin_c8_q cos_c0_q sin_c0_q
  write_gray_q
}

file mkdir $out_dir $report_dir

# Kit cells as black boxes, for the clock gate wrapper
foreach lib $liberty_files {
  read_liberty -lib -overwrite $lib
}

# Elaborate
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --threads $::env(THREADS) \
  --top $top -G EbDepth=$eb_depth {*}$::env(RTL_FILES)
hierarchy -check -top $top
yosys proc

# Generic synthesis, module by module, to word level
synth -top $top -noabc -run :fine

# Keep replica and Gray registers apart
# The kept wire names the flop: where an equal register merges into a kept
# one, the net would otherwise take the other register's name.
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
  setattr -set keep 1 w:$pattern
}
log "kept registers: $kept"

# Generic synthesis to gates
# ABC runs later with the kit's Liberty; the Kogge-Stone carry map keeps the
# 24-bit phase adders of the loop short.
synth -top $top -noabc -extra-map +/choices/kogge-stone.v -run fine:

# Name flops after their registers, then flatten
# Named inside their modules, flops keep the register's own name; named after
# flattening, they take whichever alias of the net sorts first.
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg t:*DFF*
flatten
opt -purge

# Flops
set seq_lib [lsearch -inline -glob $liberty_files *SEQ_${register_vt}VT_SS*]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Combinational mapping
# The script maps for delay with three flavours offered; buffering and sizing
# in ABC keep its fan-out realistic.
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
puts $handle [format_cell_counts "Synthesized cells, $top, EB_DEPTH $eb_depth" $counts]
close $handle
log [format_cell_counts "Synthesized cells, $top, EB_DEPTH $eb_depth" $counts]
