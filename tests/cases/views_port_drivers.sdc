# Bad input for the view check: the port drivers of the constraints, which the
# model writer counts into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
