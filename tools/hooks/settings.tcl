# Settings of the layout tool's own, kept in the database from the stage that sources them

# Leave out the repairs against crosstalk on wires over hardened blocks
# No limit asks for them. At the top they added 47,000 buffers at global route, overfilled the rows
# and took setup from -0.26 to -10.8 ns.
set_signoff_parts -noise_cures 0

# Keep a buffer on every port
# Repairs took out the buffers of four ports that buffer_ports had put in, and sign-off wants one on
# every port that switches.
set_opt_config -keep_port_buffers 1
