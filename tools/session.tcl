# The router's timer takes the inputs of one gate that share a net as switching together, which sign-off's
# tables do not. Time them one by one, so that repair and reports work on sign-off's delays.
set_joint_inputs 0

source $::env(FLOW_SCRIPT)
