# laypnr: a gate with one signal on several inputs is timed input by input, as sign-off times it,
# and not with the inputs switching together
set_joint_inputs 0
