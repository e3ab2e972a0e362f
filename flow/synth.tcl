yosys -import
source flow/monsoon_lbc/setup.tcl
source flow/lib/liberty.tcl
file mkdir $out_dir/synth $report_dir

set rtl_list $::env(RTL_LIST)
set map_libs [lsearch -all -inline $libs(slow) *_LVT_*]
set seq_lib [lsearch -inline -glob $map_libs *SEQ_LVT*]

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat [lsearch -all -inline -not $libs(slow) *_SLVT_*] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set blackboxes {}
foreach master $macro_masters {
  lappend blackboxes --blackboxed-module $master
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --threads $threads --top $design \
  {*}$blackboxes -f $rtl_list
setattr -unset init
hierarchy -check -top $design

synth -flatten -top $design -run :fine -noabc

# flops that stay out of the scan chains, listed by the instance that holds them
set exempt [open $out_dir/1_synth_scan_exempt.txt w]
foreach scope [tee -q -s result.string select -list t:\$scopeinfo] {
  set name [string range $scope [expr {[string first / $scope] + 1}] end]
  set module [rtlil::get_attr -string $design $name module]
  foreach pattern $scan_exempt_modules {
    if {[string match $pattern $module] || [string match "${pattern}\$*" $module]} {
      puts $exempt [string trimleft $name \\]
    }
  }
}
close $exempt

synth -top $design -run fine: -noabc
chformal -remove
delete t:\$print t:\$scopeinfo

# register names survive as bit names on the flops
splitnets
yosys rename -wire
opt -purge

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints $out_dir/synth/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set combinational $out_dir/synth/lvt_ss_combinational.lib
merge_liberty $combinational [lsearch -all -inline -not $map_libs *SEQ*]

# the area script maps for delay, and no adder map is read, so full adders stay out of carry chains
libcache -scl -disable
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $combinational {*}$dont_use_args \
  -constr $constraints -D 1000

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

set liberty_args {}
foreach lib [concat [lsearch -all -inline -not $libs(slow) *_SLVT_*] $macro_libs] {
  lappend liberty_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args

proc count {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  regexp {(\d+) objects} $text -> number
  return $number
}
set total [count t:*]
set flops [count {t:DFF* t:SDF* t:DHL* t:DLL*}]
set gates [count t:ICG*]
set buffers [count {t:BUF* t:HB*}]
set inverters [count t:INV*]
set ties [count t:TIE*]
set macros [count {t:fakeram* t:fakeregfile*}]
set logic [expr {$total - $flops - $gates - $buffers - $ties - $macros}]
set handle [open $report_dir/synth_cells.txt w]
puts $handle [format "%-14s %8s" cells count]
foreach {label number} [list logic $logic "  of which inv" $inverters flops $flops "clock gates" $gates \
    buffers $buffers ties $ties macros $macros total $total] {
  puts $handle [format "%-14s %8d" $label $number]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
