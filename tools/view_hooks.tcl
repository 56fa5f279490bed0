# Layout tool steps of the timing models

# Time each input of a gate on its own, as sign-off's timer does
# By default laypnr times the inputs of a gate that carry one signal as
# switching together (set_joint_inputs 1), which makes the gate faster on
# the early side than any of its Liberty tables. Sign-off's timer reads
# each arc from its table alone. With the default, six input hold arcs of
# the ECO 1 models came out 3.3 to 12.6 ps larger than the block's hold
# requirement as sign-off times it; with the inputs timed one by one the
# three models agree with the block within 4.1 ps on every port (see
# logs/2026-12-21-joint-inputs.txt).
proc time_inputs_one_by_one {} {
    set_joint_inputs 0
}
