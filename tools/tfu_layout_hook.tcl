# laypnr settings of the top that OpenROAD has no command for

# laypnr's repairs also buffer nets that run over or into hardened blocks
# against crosstalk, which no sign-off limit asks for. At the global route
# of the top that put 18,135 buffers on 17,569 nets (RSZ-9972) and raised
# SLVT from 6% to 14% of the cells, so those cures are turned off.
set_signoff_parts -noise_cures 0

# Ports keep their own buffers through every repair. Without this, repair
# took out the buffer behind return0_ready as one that does not pay, and
# sign-off's port_buffers check failed on it.
set_opt_config -keep_port_buffers 1

# Hold repair pads only the ends under the margin, as in the bank.
set repair_hold_options {-hold_missed_only}
