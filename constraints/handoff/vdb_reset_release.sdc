# Reset release in the functional modes, for the hand-off views

# Outside test mode each reset pin reaches only the two flops of its
# synchronizer, so the release is timed there as recovery and removal against
# the pin's own clock. The flat constraints bound these paths by a delay
# without clock latency, which a timing model can't carry, so that bound and
# its hold exception are taken back before the budgets are set.
unset_path_exceptions -from [get_ports {rst_core_n rst_pix_n}]

# Half a period of each clock, counted like every other port budget
set_input_delay {*}$core_clock -max 4.35 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$pixel_clock -max 6.06 [get_ports rst_pix_n]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports rst_pix_n]
