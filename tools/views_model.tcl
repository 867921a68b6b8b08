# Timing model settings in laypnr

# laypnr times the inputs of a cell that sit on one net as switching together, openroad and sign-off one at a
# time. Both ready outputs fall with the core reset through such a cell, so the model's hold there read up to
# 7.2 ps below sign-off until this was turned off.
set_joint_inputs 0
