# Routing helpers of the spare-cell ECO stage (flow/lib/spare_eco.tcl),
# which need laypnr's own commands; the stage sources this file through
# ECO_ROUTING_TCL, which tools/pnr.sh names.
#   eco_hold_layers RANGE NETS  keeps the nets' routing to a layer range,
#                               such as M2-M4 (set_net_routing)
#   eco_trial_begin             starts a trial of the database
#   eco_trial_undo              takes the trial back, wires and all
#                               (begin_trial, end_trial -undo)
#   eco_wiring_opens            the routed nets' opens and dead ends, as a
#                               count (check_wiring)

proc eco_hold_layers {range nets} {
  set_net_routing -layers $range $nets
}

proc eco_trial_begin {} {
  begin_trial
}

proc eco_trial_undo {} {
  end_trial -undo
}

proc eco_wiring_opens {} {
  return [check_wiring]
}

# Detailed routing of the touched nets without timing, which would lead
# the router to the upper layers (-no_timing), and the check of the routed
# layout for shorts and other violations with nothing routed (-check_only).
# Each returns the router's violation count.
proc eco_detailed_route {bottom top args} {
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 0 -no_timing {*}$args
  return [detailed_route_num_drvs]
}

proc eco_route_check {args} {
  detailed_route -check_only -verbose 0 {*}$args
  return [detailed_route_num_drvs]
}
