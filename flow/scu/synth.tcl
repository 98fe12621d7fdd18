yosys -import
source flow/common/kit.tcl

set design scu
set build_dir build/scu
set synth_corner SS
set synth_period 909
file mkdir $build_dir

# The reset synchronizers need a flop with an asynchronous clear, so the one
# that the partitions bar is allowed here. The scan swap leaves it alone.
set dont_use [lsearch -all -inline -not $kit_synth_dont_use DFFASRHQNx1_ASAP7_75t_*]

# kit cells and the partition's sram as black boxes
set liberty [kit_liberty $synth_corner]
foreach file [concat $liberty [kit_macro_liberty fakeram_256x64]] {
  read_liberty -lib $file
}

# The partition is a black box with the ports of its RTL, which is parsed
# all the same. The top's own modules are found in rtl/ by name.
tee -o $build_dir/synth_read.log read_slang --top $design -y rtl --no-implicit-memories \
  --blackboxed-module scu_bank --show-parsed-files rtl/$design.sv
set files {}
foreach {match file} [regexp -all -inline {Parsing design file '([^']+)'} [read [open $build_dir/synth_read.log]]] {
  lappend files $file
}
set channel [open $build_dir/synth.files w]
puts $channel [join [lsort -unique $files] \n]
close $channel

hierarchy -check -top $design

# The partition instances come with every parameter of its RTL, local ones
# included, which neither its views nor the netlist readers accept. It is
# hardened with its defaults, so they are all removed.
set bank_parameters {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:scu_bank]] {
  lappend bank_parameters $name
}
foreach name [lsort -unique $bank_parameters] {
  setparam -unset $name t:scu_bank
}

# Register wires are marked and split into bits, so that each flop is later
# named after the register bit that it holds and not after another wire of
# its net (a port of the unit that reads it, for example).
yosys proc
opt_clean
setattr -set scu_register 1 {t:$*dff*} {%co:+[Q]} {w:*} %i
splitnets a:scu_register
setattr -set scu_register 1 {t:$*dff*} {%co:+[Q]} {w:*} %i

# The reset pipeline repeats one register for each region of the floorplan,
# and its first stages equal those of a synchronizer. Split into bits and
# kept, like the synchronizer stages, no copy is merged into another flop.
set kept_registers {{w:u_reset_pipe.*} {w:*sync.capture} {w:*sync.data_out} %u %u {%ci1:+[Q]} {t:$*dff*} %i}
splitcells {*}$kept_registers
setattr -set keep 1 {*}$kept_registers

synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# flops take the name of the register they drive
yosys rename -wire -suffix _reg t:\$_*FF*

set lib_args {}
foreach file $liberty {
  lappend lib_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty [kit_seq_liberty $synth_corner] {*}$dont_use_args
opt
setundef -zero

# delay-driven mapping in LVT only, as in the partition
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
  buffer -c
  topo
  stime -c
  upsize -c
  dnsize -c
}
set script +[join [lmap step [split [string trim $abc_steps] \n] {string map {" " ,} [string trim $step]}] ";"]
set lvt_lib_args {}
foreach file $liberty {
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
