# Fault put into the flat design, which the flat timing check must report

# 300 fF more on the wire from a line data pin of u_slice0 to the scheduler, as a long detour would add
set_load 300 [get_nets -of_objects [get_pins {u_slice0/bk0_line_data[5]}]]
