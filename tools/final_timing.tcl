# Router settings for the final timing

# Time the inputs of a gate that share a net one by one, as sign-off's timer does
# The router's default takes them as switching together: on the top's layout of commit 6a6a990
# an AO32x1 whose A2 and A3 share a net read 11.5 ps where sign-off read 18.8 ps, and hold from
# lane 1 into its appender 7.7 ps worse at FF.
set_joint_inputs 0
