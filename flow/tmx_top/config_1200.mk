# SPEED GRADE 1.2 GHZ

# PLACEMENT
# The hold network's budget leaves the block 327 ps at 832 ps, against 381 at 888, so its two port
# registers stand beside their pins.
TOP_PIN_REGISTERS = hold_in:u_freeze.hold_in_q* hold_out:u_freeze.hold_out*
