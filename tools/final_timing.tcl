# Inputs of a gate that one net drives are timed one by one, as sign-off's
# timer does. laypnr's default, set_joint_inputs 1, times them as switching
# together, which read setup into u_list up to 9 ps below sign-off's.
set_joint_inputs 0
