yosys -import
source flow/common/kit.tcl
source flow/scu_bank/config.tcl

set parameters {}
if {[info exists ::env(COALESCE_DEPTH)] && $::env(COALESCE_DEPTH) ne ""} {
  lappend parameters -G COALESCE_DEPTH=$::env(COALESCE_DEPTH)
}
file mkdir $build_dir

# kit cells and the sram as black boxes
set liberty [concat [kit_liberty $synth_corner] [kit_macro_liberty $sram_master]]
foreach file $liberty {
  read_liberty -lib $file
}

# The partition's own modules are found in rtl/ by name. Arrays are never
# inferred as memories, because per-entry clock gates stop memory_map.
tee -o $build_dir/synth_read.log read_slang --top $design -y rtl --no-implicit-memories --show-parsed-files {*}$parameters rtl/$design.sv
set files {}
foreach {match file} [regexp -all -inline {Parsing design file '([^']+)'} [read [open $build_dir/synth_read.log]]] {
  lappend files rtl/[file tail $file]
}
set channel [open $build_dir/synth.files w]
puts $channel [join [lsort -unique $files] \n]
close $channel

hierarchy -check -top $design
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# flops take the name of the register they drive
yosys rename -wire -suffix _reg t:\$_*FF*

set lib_args {}
foreach file $liberty {
  lappend lib_args -liberty $file
}
set dont_use_args {}
foreach pattern $kit_synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty [kit_seq_liberty $synth_corner] {*}$dont_use_args
opt
setundef -zero

# Delay-driven mapping in LVT alone and without buffers. After placement,
# repair_design buffers the long nets and timing repair moves critical
# cells to SLVT, which keeps the SLVT share low.
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $kit_buffer 0]"
puts $channel "set_load 3.9"
close $channel

set abc_steps {
  &get -n
  &st
  &dch
  &nf
  &st
  &syn2
  &if -g -K 6
  &synch2
  &nf
  &st
  &syn2
  &if -g -K 6
  &synch2
  &nf
  &put
  topo
  stime -c
  upsize -c
  dnsize -c
}
set script +[join [lmap step [split [string trim $abc_steps] \n] {string map {" " ,} [string trim $step]}] ";"]
set lvt_lib_args {}
foreach file [kit_liberty $synth_corner] {
  if {![string match *SLVT* $file]} {
    lappend lvt_lib_args -liberty $file
  }
}
abc -script $script {*}$lvt_lib_args {*}$dont_use_args -constr $constraints -D $synth_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf {*}$kit_buffer

tee -o $build_dir/synth_check.txt check -assert -mapped
tee -o $build_dir/synth_stat.txt stat {*}$lib_args
write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v
