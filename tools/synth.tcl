lassign $argv out threads
set rtl [lrange $argv 2 end]
if {![llength $rtl]} { set rtl [lsort [glob rtl/*.sv]] }
file mkdir $out

# slow corner views: standard cells first for the units, then pads, then the sram
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# pads only where the rtl places them; clock gates and synchronizer cells
# only as instantiated; cells the platform bars
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_thread_count $threads

# registers keep their names and polarity for the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top atrium $rtl
read_sdc constraints/func.sdc

# every pad stays, the scan enable's too, which nothing reads before scan
# insertion; the scan tail buffers are placeholders that the stitcher reconnects
set_dont_touch [get_cells {u_pad_* u_core.u_scan_tail_*}]

# each metal option keeps both ties, the one its strap leaves unused too,
# and its buffer, so that the read logic takes the bit from a cell
set_dont_touch [get_cells {u_core.u_config.u_metal_*}]

synthesize -stages $out/stages
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_checks -group_path_count 20 -format end > $out/paths.rpt
report_checks -path_count 3 > $out/worst.rpt
write_netlist $out/atrium.v

# cells by unit: registers, macros and placed cells carry their instance
# path; every other gate goes to the unit whose cells it feeds, nearest first
proc unit_of {name} {
  if {[regexp {^u_core\.(u_ch0\.[^.]+)\.} $name -> unit]} { return $unit }
  if {[regexp {^u_core\.([^.]+)\.} $name -> unit]} { return $unit }
  if {[string match u_pad_* $name]} { return top }
  return ""
}

set units {}
set queue {}
foreach cell [get_cells *] {
  set unit [unit_of [get_full_name $cell]]
  if {$unit ne ""} {
    dict set units [get_full_name $cell] $unit
    lappend queue $cell
  }
}
while {[llength $queue]} {
  set next {}
  foreach cell $queue {
    set unit [dict get $units [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set net [$pin net]
      if {$net eq ""} continue
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set source [$driver instance]
        set name [get_full_name $source]
        if {[dict exists $units $name]} continue
        dict set units $name $unit
        lappend next $source
      }
    }
  }
  set queue $next
}

# the first channel is also split by block
set counts {}
set blocks {}
set registers {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit top
  if {[dict exists $units $name]} { set unit [dict get $units $name] }
  if {[regexp {^(u_ch0)\.(.*)$} $unit -> unit block]} {
    dict incr blocks $block
  } elseif {$unit eq "u_ch0"} {
    dict incr blocks (own)
  }
  dict incr counts $unit
  if {[string match {*$_*DFF*} $name]} { dict incr registers $unit }
}
set report [open $out/cells.rpt w]
puts $report [format "%-24s %8s %10s" unit cells registers]
set total 0
set flops 0
foreach unit [lsort -dictionary [dict keys $counts]] {
  set count [dict get $counts $unit]
  set held [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
  puts $report [format "%-24s %8d %10d" $unit $count $held]
  incr total $count
  incr flops $held
}
puts $report [format "%-24s %8d %10d" total $total $flops]
puts $report ""
foreach block [lsort -dictionary [dict keys $blocks]] {
  puts $report [format "%-24s %8d" u_ch0.$block [dict get $blocks $block]]
}
close $report
