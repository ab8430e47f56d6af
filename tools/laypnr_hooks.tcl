# Repairs keep a buffer on every port, as sign-off asks for one at each port that switches.
set_opt_config -keep_port_buffers 1
