# Registers of the top whose next state the RTL patch changes
# The packer's last_grant steps only in cycles with the skid register empty,
# so its cone gains skid_valid alone. No register is added or removed, and
# the dispatcher, with u_dispatch.space_phase, is as in release 1.2.
u_packer.last_grant[0]
u_packer.last_grant[1]
