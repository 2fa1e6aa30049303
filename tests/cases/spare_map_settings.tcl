# Spare mix of the spare map's self-test cases
set spare_mix {
  sg13g2_dfrbp_1 1
  sg13g2_nand2_1 1
}
