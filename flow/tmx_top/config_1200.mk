# SPEED GRADE 1.2 GHZ

# PLACEMENT
# The hold network's budget leaves the block 327 ps at 832 ps, against 381 at 888, so its two port
# registers stand beside their pins.
TOP_PIN_REGISTERS = hold_in:u_freeze.hold_in_q* hold_out:u_freeze.hold_out*

# REPAIR
# The repair on global routes leaves this much setup slack. The net_bus paths from the top's
# registers into the partitions cross the SRAMs' pin edges, where the detailed route detours,
# and there they lost 52 ps from global to detailed routes with 10 ps left at global route,
# more than the repair after routing could win back.
TOP_GRT_SETUP_MARGIN = 50
# The final shift-mode pass leaves alone the cells of functional paths with less than this setup
# slack at SS, since the top alone reads about 6 ps more than the flat timing on the hold network.
TOP_SETUP_GUARD = 25

# CLOCK TREE
# The register file's read-back registers are clocked late. At 832 ps the reads from the farthest
# schedule SRAM and from the partitions' status reach them through the read mux 20 to 40 ps short,
# and they send on only into hclk, under a bound that ignores clock latency.
TOP_LATE_REGISTERS = u_regs.ack_rdata*
TOP_LATE_OFFSET = 60
# Each group of them gets a delay cell ahead of its offset buffer: the delay cell makes the delay,
# in any of the delay cells and buffers of three thresholds, and the buffer drives the registers.
# Driving eight registers alone, an offset buffer found nothing between BUFx2 (17 ps early) and
# HB1 (16 ps late) in the released cells, and sign-off read that group 20 ps early; an HB1 in SLVT
# then came within 4 ps but left its clock pins at 68.3 ps of slew at TT, against 60.
TOP_LATE_DELAY = HB1xp67_ASAP7_75t_R
TOP_OFFSET_CELLS += $(foreach vt,L SL,HB1xp67_ASAP7_75t_$(vt) HB2xp67_ASAP7_75t_$(vt) HB3xp67_ASAP7_75t_$(vt) \
    HB4xp67_ASAP7_75t_$(vt))
# A later pass may give any offset buffer another cell, but none that leaves its clock pins slower
# than this at SS in the flow's timing: that HB1 read 57.5 ps there, and 45 ps keeps about 6 ps
# under the limit.
TOP_OFFSET_MAX_SLEW = 45
# Outputs left short of hold after the final functional pass get delay cells in front of their
# ports in the final shift pass, ahead of the general repair.
TOP_PAD_OUTPUTS = 1

# POWER GRID
# At 832 ps the static drop on VSS reached 2.02% beside the keep-out, over partition 2 and the
# history SRAM above it, where the current runs sideways on M6 to the M7 straps that carry drop
# points. The M7 straps are the top's frozen supply pins, so the M6 straps carry more metal
# instead. 0.800 um straps took the drop to 1.71% but broke the deck's 640 nm limit on an M6
# width, and a width may not be an even multiple of the 32 nm minimum, so the widest legal strap
# is 0.608 um; the pitch closes from 5.4 to 4.6 um, so that the straps cover 26.4% of M6, against
# 20.1% at release 1.3 and 29.6% at 0.800 um. The offset puts the first pair of the
# channel above the partitions 1.22 um off their north edge, as the 0.800 um straps were, and
# the last pair of the die 2.40 um under the core's top edge.
TOP_M6_STRAP_WIDTH = 0.608
TOP_M6_STRAP_PITCH = 4.6
TOP_M6_STRAP_OFFSET = 0.8
