# tfu derivative with each data way in two 256x64 SRAMs

# no routed ECO on this layout
set eco_reroute_nets {}
set eco_moved_loads {}

# The M5 mesh runs at a sixteenth of the column pitch, 10.665 um, and must
# keep 0.4 um from every M9 strap. A 10 um end pair leaves no such offset,
# so the end pairs close up to 1.2 um, as the channel pairs are, and shift
# until the mesh has one.
set end_pair_west 5.2
set end_pair_east 15.6
set end_pair_spacing 1.2

# The partitions draw 20% more SRAM power than release 1.1 on 13% less
# area, and the top dropped 2.67% on VSS at the banks with single quarter
# straps (run 28).
set quarter_strap_twins 1
