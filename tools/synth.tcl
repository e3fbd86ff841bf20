# SETTINGS FROM tools/tools.mk
set top $env(DESIGN_TOP)
set out_dir $env(SYNTH_DIR)
set platform $env(PLATFORM_DIR)
set sram_dir $env(SRAM_VIEWS)
set count_units [expr {[lindex $argv 0] eq "units"}]

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first because they set the units. The SRAM is a macro, read from its flow view.
read_liberty $env(PDK_ROOT)/$env(PDK)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_dir/sky130_sram_1kbyte_1rw1r_32x256_8_slow.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/sky130_sram_1kbyte_1rw1r_32x256_8.lef
set_dont_use $env(DONT_USE_CELLS)

# REGISTERS
# Every register of the text keeps its own flop and polarity, so that equivalence and the register check
# pair them by name, and an SRAM whose outputs are unread still stays.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {drst_n frst_n presetn}

# HIERARCHY
# The netlist is flat. The units run keeps every module, only to count cells by module.
if {$count_units} {
  set_keep_hierarchy -all
}

# SOURCES
read_rtl -top $top -parameter UNPACK_SOURCES=$env(UNPACK_SOURCES) {*}$env(RTL_FILES)
link_design

# CONSTRAINTS
read_sdc -read_dir constraints -read_dir /opt/signoff constraints/kilgore_jtl_func.sdc

# Clock gates are instantiated by the wrappers and must reach the layout as written.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*" *]
if {[llength $clock_gates] == 0} {
  error "no instantiated clock gates found"
}
set_dont_touch $clock_gates

# SYNTHESIS
synthesize -effort medium

if {!$count_units} {
  write_netlist $out_dir/$top.synth.v
  report_design_area > $out_dir/area.rpt
  report_cell_usage -flat > $out_dir/cells.rpt
  report_checks -path_count 20 > $out_dir/timing.rpt
  report_wns > $out_dir/wns.rpt
} else {
  report_cell_usage > $out_dir/modules.rpt

  # MODULE TABLE
  # Leaf cells of each module variant, and the variants that it instantiates.
  set text [open $out_dir/modules.rpt]
  set leaf_cells {}
  set leaf_area {}
  set children {}
  set in_children 0
  while {[gets $text line] >= 0} {
    if {[regexp {^=== (.+) ===$} $line -> module]} {
      if {$module eq "design hierarchy"} {
        break
      }
      set in_children 0
      dict set leaf_cells $module 0
      dict set leaf_area $module 0.0
      dict set children $module {}
    } elseif {[regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count cell_area cell] && $cell ne "cells"} {
      dict incr leaf_cells $module $count
      dict set leaf_area $module [expr {[dict get $leaf_area $module] + $cell_area}]
    } elseif {[regexp {^\s+\d+\s+-\s+submodules} $line]} {
      set in_children 1
    } elseif {$in_children && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
      dict lappend children $module $child $count
    }
  }
  close $text

  # Instances of each variant, counted from the top down.
  set instances [dict create $top 1]
  set pending [list $top]
  while {[llength $pending]} {
    set parent [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach {child count} [dict get $children $parent] {
      dict incr instances $child [expr {$count * [dict get $instances $parent]}]
      lappend pending $child
    }
  }

  # Variants (name$1, name__hash) count under their module.
  set units {}
  dict for {variant count} $instances {
    set name [regsub {__[0-9a-f]+$} [regsub {\$\d+$} $variant {}] {}]
    if {![dict exists $units $name]} {
      dict set units $name [dict create instances 0 cells 0 area 0.0]
    }
    dict set units $name instances [expr {[dict get $units $name instances] + $count}]
    dict set units $name cells [expr {[dict get $units $name cells] + $count * [dict get $leaf_cells $variant]}]
    dict set units $name area [expr {[dict get $units $name area] + $count * [dict get $leaf_area $variant]}]
  }

  set report [open $out_dir/units.rpt w]
  puts $report [format "%-24s %9s %9s %12s" module instances cells area_um2]
  set total_cells 0
  set total_area 0.0
  foreach name [lsort [dict keys $units]] {
    set cells [dict get $units $name cells]
    set area [dict get $units $name area]
    puts $report [format "%-24s %9d %9d %12.1f" $name [dict get $units $name instances] $cells $area]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
  }
  puts $report [format "%-24s %9s %9d %12.1f" total "" $total_cells $total_area]
  close $report
}
