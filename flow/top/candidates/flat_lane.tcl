# Packing candidate: the flat lane (1768.80 x 642.60 um) in one column, upright banks
set bank_arrangement upright
