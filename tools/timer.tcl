# Inputs of one gate that carry the same signal are timed one at a time, as sign-off's timer times them.
# laypnr times them as switching together unless told, which put the post-route ECO's worst setup at SS 7.7 ps
# below sign-off's and had the timing models ask up to 5.9 ps more hold than the block.
set_joint_inputs 0
