# Clock arrival of each gated branch of core_clk
# Groups the core_clk registers by the clock gate nearest above them (ungated registers form one group) and prints
# each group's count, mean, earliest and latest arrival at the slow corner, from a database and its slow SPEF:
#   BRANCH_DB=route.odb BRANCH_SPEF=route_slow.spef openroad -no_init -exit scripts/clock_branches.tcl
# A missing input, or a design without core_clk registers, stops it with an error.

if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) build/flow
}
source flow/settings.tcl
source flow/load.tcl
foreach name {BRANCH_DB BRANCH_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "clock_branches: FAIL: $name must name a readable file"
  }
}
read_db $::env(BRANCH_DB)
read_spef -corner slow $::env(BRANCH_SPEF)
set ::clock_tree_built 1
read_sdc constraints/ife_func.sdc
set_propagated_clock [all_clocks]
lassign [::clock_arrival::measure core_clk] clock_name clock_latencies clock_means
if {![dict size $clock_latencies]} {
  error "clock_branches: FAIL: no core_clk register has a propagated arrival"
}
set groups {}
dict for {pin corners} $clock_latencies {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set gate ungated
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set gate [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  dict lappend groups $gate [expr {[dict get $corners slow] * 1e9}]
}
puts [format "clock_branches: %-34s %6s %7s %7s %7s" group registers mean earliest latest]
foreach gate [lsort [dict keys $groups]] {
  set times [dict get $groups $gate]
  puts [format "clock_branches: %-34s %6d %7.3f %7.3f %7.3f" $gate [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
