# Packing candidate: the flat lane in one column, four columns of two turned banks with vertical pin channels
set bank_arrangement turned
