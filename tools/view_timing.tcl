# The router's timer lets the inputs of a gate that carry one signal switch
# together, which shortens their early delay. Sign-off and the chip's timer
# take each input on its own, so the views are timed that way too.
set_joint_inputs 0
