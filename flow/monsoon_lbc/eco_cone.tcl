yosys -import
source flow/monsoon_lbc/setup.tcl
source flow/lib/liberty.tcl

file mkdir $report_dir
set map_libs [lsearch -all -inline $libs(slow) *_LVT_*]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach lib $map_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang --top coef_stall_cone $::env(ECO_CONE_SOURCE)
hierarchy -check -top coef_stall_cone
synth -flatten -top coef_stall_cone -noabc

# the released synthesis maps from the same merged library and script
set combinational $out_dir/eco_cone_combinational.lib
merge_liberty $combinational [lsearch -all -inline -not $map_libs *SEQ*]
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $combinational {*}$dont_use_args -D 1000
opt_clean
check -assert -mapped

tee -o $report_dir/eco_cone_stat.txt stat -liberty $combinational
write_json $out_dir/eco_cone.json
write_verilog -noattr $out_dir/eco_cone.v
