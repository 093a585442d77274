# ----------------------------------------------------------------
# layout_hooks.tcl  Layout steps beyond OpenROAD's own commands
# ----------------------------------------------------------------

# Nets kept to a range of upper layers through repair and routing, with
# wider spacing for long late nets
proc route_on_upper_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
  set_opt_config -wide_late_nets 1
}

# Extraction that lets nets without wire pass, such as a port's net
# whose pin lies on a pad cell's pin
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
