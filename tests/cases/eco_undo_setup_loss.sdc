# Bad input for the ECO's hold margin swaps, appended to a copy of the routed
# constraints. Every register in the routed database is an LVT or SLVT
# flavour, so a late derate on the RVT registers alone leaves its timing as it
# is, and the first register that a hold swap takes to RVT launches with 30
# times its clock-to-output delay and breaks setup.
set_timing_derate -cell_delay -late 30.0 [get_lib_cells {*/SDF*_ASAP7_75t_R */DFF*_ASAP7_75t_R}]
