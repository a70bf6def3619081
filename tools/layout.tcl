# Layout tool settings beyond OpenROAD's commands, sourced by every stage after the design is read

# Crosstalk repair
# The layout tool buffers nets against crosstalk from their neighbours on its own, which no limit of ours
# asks for: at the top it put 17,000 buffers on the wires between partitions.
set_signoff_parts -noise_cures 0

# Wire estimates
# A level whose settings set estimate_from_extraction_rules estimates wires from the extraction rules (its
# own command here); -flow keeps them when the kit's RC script sets per-layer values. The clock tree stage's
# set_wire_rc -clock (flow/scripts/cts.tcl) still sets the kit's values for that stage.
if {[info exists estimate_from_extraction_rules] && $estimate_from_extraction_rules} {
  set_extraction_rules_file -flow $::env(RCX_RULES)
}
