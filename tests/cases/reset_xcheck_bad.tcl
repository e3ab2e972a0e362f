# Copies the RTL with the reset taken out of one control register.
# active: the run flag of every correlator cluster, which opens its clock gate
# and issues its RAM reads but reaches no output of the block while idle.
# state: the AHB slave's transfer state, which the default arm of its case
# statement sets to IDLE in RTL simulation, so only a netlist shows it.
lassign $argv rtl_list which out_dir

set edits {
  active lbc_corr_cluster.sv
  "    if (rst || abort) begin\n      active <= 1'b0;\n      step <= START_STEP;"
  "    if (abort) begin\n      active <= 1'b0;\n      step <= START_STEP;"
  state lbc_ahb_slave.sv
  "    if (rst) begin\n      state <= IDLE;\n    end else begin\n      case (state)"
  "    begin\n      case (state)"
}

set found 0
file mkdir $out_dir/rtl
set handle [open $rtl_list]
set sources [split [string trim [read $handle]] \n]
close $handle

set list [open $out_dir/files.f w]
foreach source $sources {
  set source [string trim $source]
  if {$source eq "" || [string match //* $source]} continue
  set handle [open $source]
  set text [read $handle]
  close $handle
  foreach {name file old new} $edits {
    if {$name eq $which && [file tail $source] eq $file} {
      set old [subst -nocommands -novariables $old]
      set new [subst -nocommands -novariables $new]
      if {[string first $old $text] < 0} {
        error "$source does not hold the reset of $which"
      }
      set text [string map [list $old $new] $text]
      incr found
    }
  }
  set copy $out_dir/rtl/[file tail $source]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  puts $list $copy
}
close $list

if {$found != 1} {
  error "no reset named $which was taken out"
}
puts "reset_xcheck_bad: reset of $which taken out in $out_dir/rtl"
