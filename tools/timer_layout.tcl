# laypnr's own reading of the inputs of a gate that carry one signal, as
# switching together; the layout stages of release 2.0 source it, so that
# their choices hold where both inputs move
set_joint_inputs 1
