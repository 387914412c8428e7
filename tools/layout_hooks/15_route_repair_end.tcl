# The higher repair effort, here and at the global route, moved the final
# setup from -1.229 to -1.032 ns on L25's tree (run record Route closure).
set_effort high
# Setup on the extracted routes: rounds of repair, each routed and extracted
# again with the kit's worst-case rules and undone if it loses, with the
# hold margin of the earlier stages and antenna repair after each route.
# On layout L14 three rounds ended short of the target with a kept round
# still gaining, so the stage now allows eight.
repair_routed_timing -rounds 8 -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::rcx_file] \
  -route_args [list -droute_end_iter $::route_passes]
