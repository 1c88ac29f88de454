# laypnr's timer reads the inputs of a gate that carry one signal as switching
# together, which sign-off's timer does not do; sessions whose figures are
# compared with sign-off time them one at a time
set_joint_inputs 0
