# EXTRACTION FOR THE ECO STAGE
# Run by openroad on a DEF of the routed layout: a SPEF for each pair of rules and file in
# ECO_EXTRACTIONS, with the kit's nominal via resistances.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# The platform gives via3 and via4 a tenth and a hundredth of the kit's nominal resistances (0.377
# against 3.41 ohm, 0.0058 against 0.38), so the vias take the kit's values from its technology LEF.
set tech [ord::get_db_tech]
set stream [open $::env(ECO_VIA_LEF)]
set layer {}
foreach line [split [read $stream] \n] {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s+RESISTANCE ([\d.]+) ;} $line -> ohms] && [regexp {^(mcon|via\d?)$} $layer]} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $stream

define_process_corner -ext_model_index 0 X
foreach {rules spef} $::env(ECO_EXTRACTIONS) {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}
