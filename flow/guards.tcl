# FLOW GUARDS
# Placement stops on an unconstrained endpoint or register, a macro outside the core or on another, or a
# supply pin left open. Missing input delays are only listed, because the resets are bounded by set_max_delay.
with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
if {[string match *Warning* $gaps]} {
  error "constraints leave gaps:\n$gaps"
}
check_setup -no_input_delay -no_output_delay

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || \
        [$box yMax] > [$core yMax] || [$inst getPlacementStatus] ne "FIRM"} {
      error "macro [$inst getName] is outside the core or not fixed"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
