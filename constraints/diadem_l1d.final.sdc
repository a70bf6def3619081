# Top level, final revision only: read after the top's constraints of each mode by the final revision's
# sign-off configuration (signoff/final/diadem_l1d.toml).

# Constant bank op bit
# The final scheduler ties bit 1 of every bank request's op to 0, since it sends ops 2 and 3 as loads (its
# own sign-off lists these outputs as constant). Its timing view has no arc to them, so without this the
# slices' bkB_req_op[1] pins are unconstrained endpoints.
set_case_analysis 0 [get_pins {u_sched/bk*_req_op[1]}]
