# laypnr settings, kept in the database from global placement on

# Repairs would also buffer nets that switching neighbours could disturb. No limit of the block
# asks for that, and at placement alone it took about 170 buffers, so it is turned off.
set_signoff_parts -noise_cures 0

# Setup repair takes out buffers that do not pay, the port buffers of the scan inputs among
# them, and sign-off wants a buffer at every port that switches.
set_opt_config -keep_port_buffers 1
