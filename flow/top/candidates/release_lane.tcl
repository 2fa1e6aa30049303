# Packing candidate: the release 1.0 lane (1676.16 x 687.96 um) in one column, upright banks.
# Its lane column sets the height, and 10 um channels keep it low.
set bank_arrangement upright
set lane_channel 10.0
