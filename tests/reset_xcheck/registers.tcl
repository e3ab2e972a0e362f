yosys -import
source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/monsoon_lbc/setup.tcl"}]

set netlist $::env(RESET_NETLIST)
set target $::env(RESET_TARGET)
set include $::env(RESET_INCLUDE)

foreach lib [concat $libs(slow) $macro_libs] {
  read_liberty -overwrite -lib $lib
}
read_verilog $netlist
hierarchy -check -top $design

# control points
# Every control output, every macro enable and every clock gate enable is a
# point. The cone search stops at the data, clock and enable pins of flops
# and macros, so it collects the flops that drive a point through logic.
set stop {-[D,SI,SE,CLK,SETN,RESETN,ENA,clk,wclk,rclk,ce_in,we_in,wen_in,ren_in,addr_in,waddr_in,raddr_in,wd_in,wdata_in,wmask_in]}
set flop_types {t:DFF* t:SDF*}
select -set outputs o:hreadyout o:hresp o:irq o:coef_tx_valid o:coef_rx_valid o:pat_*_valid o:tx_fclk
select -set enables t:fakeram* t:fakeregfile* %u {%ci1:+[ce_in,we_in,wen_in,ren_in]} t:ICG* {%ci1:+[ENA]} %u
select -set feeders @outputs @enables %u "%ci*:$stop" {*}$flop_types %u %i

# The flops that form the next state of a feeder are the state machines and
# counters behind each control flop.
select -set state @feeders {%ci1:+[D]} "%ci*:$stop" {*}$flop_types %u %i @feeders %d

proc names {selection} {
  set text [tee -q -s result.string select -list {*}$selection]
  set result {}
  foreach line [split $text \n] {
    if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
      lappend result $name
    }
  }
  return [lsort -dictionary $result]
}

# Behind the feeders only flops with a reset are listed. The others hold
# request data or synchronize, and are loaded before they are used.
set checks {}
foreach group {feeders state} {
  foreach {types pin} {{t:DFFHQx* t:DFFLQx* %u} Q {t:DFFHQN* t:DFFLQN* %u t:DFFASRHQN* %u t:SDF* %u} QN} {
    foreach name [names [list @$group {*}$types %i]] {
      if {$group eq "state" && [regexp {\$_(DFF|DFFE)_[PN]+_$} $name]} continue
      lappend checks $name $pin $group
    }
  }
}
foreach {type pins} {fakeram7_* {ce_in we_in} fakeregfile_* {wen_in ren_in} ICG* ENA} {
  foreach name [names [list t:$type]] {
    foreach pin $pins {
      lappend checks $name $pin enable
    }
  }
}
foreach name {u_tx_mux.u_select u_rx_mux.u_select u_h_mux.u_select} {
  if {[names [list c:$name]] eq ""} {
    error "$netlist has no clock mux $name"
  }
  lappend checks $name Y clock
}

foreach group {feeders state enable} {
  set count($group) [llength [lsearch -all [lmap {name pin kind} $checks {set kind}] $group]]
  if {$count($group) == 0} {
    error "$netlist has no $group to check"
  }
}

# checks by hierarchical name
# A netlist is referred to by instance and pin. The RTL keeps the register
# names, which the flow writes before the cell type suffix ($_SDFF_PP0_ and
# the like). A kit cell that the RTL instantiates keeps its name and pin.
array set lines {}
foreach {name pin kind} $checks {
  set label $name/$pin
  regexp {^(.+)\$_[A-Z0-9_]+_$} $name -> label
  if {$target eq "netlist"} {
    set path "dut.\\$name .$pin"
  } elseif {[regexp {^(.+)\$_[A-Z0-9_]+_$} $name -> signal]} {
    # synthesis may recode a state register, so the RTL vector is checked whole
    regsub {\[\d+\]$} $signal {} label
    set path "dut.$label"
  } elseif {$kind eq "enable" || $kind eq "clock" || [regexp {\.u_[a-z_]+$} $name]} {
    set path "dut.$name.$pin"
  } else {
    error "flop $name in $netlist has no RTL name"
  }
  set function unknown_[string map {clock enable} $kind]
  lappend lines($function) "  if (\$isunknown($path)) names = {names, \" $label\"};"
}

set handle [open $include w]
foreach function {unknown_feeders unknown_enable unknown_state} {
  set body [lsort -unique $lines($function)]
  puts $handle "localparam int [string toupper [string range $function 8 end]]_CHECKS = [llength $body];"
  puts $handle ""
  puts $handle "function automatic string ${function}();"
  puts $handle "  string names = \"\";"
  puts $handle [join $body \n]
  puts $handle "  return names;"
  puts $handle "endfunction"
  puts $handle ""
}
close $handle

yosys log "reset registers: $count(feeders) flops at control points, $count(state) with a reset behind them, $count(enable) enables, from $netlist"
