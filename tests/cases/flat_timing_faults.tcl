# Fault put into the flat design, which the flat timing check must report

# 600 ps more in the top's repeater behind a line data pin of u_slice0, on its way to the scheduler, more
# than the path keeps. An assigned delay holds against the SPEF, which a load on the net would not.
set fault_net [get_nets -of_objects [get_pins {u_slice0/bk0_line_data[5]}]]
set fault_loads [get_pins -of_objects $fault_net -filter "direction == input && is_hierarchical == false"]
if {[llength $fault_loads] == 0} {
  error "no top cell behind u_slice0/bk0_line_data\[5\] to put the fault in"
}
foreach load $fault_loads {
  set cell [get_cells -of_objects $load]
  set_assigned_delay -cell -from $load -to [get_pins -of_objects $cell -filter "direction == output"] 600
}
