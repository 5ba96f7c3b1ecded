start: 6_final.odb (152002 cells)
final: 6_final.odb (152425 cells)
cells with a function: 32 added, 0 removed, 26 resized, 487 moved; total 545
  added: 12 sg13g2_buf_1, 2 sg13g2_buf_16, 15 sg13g2_buf_8, 3 sg13g2_dlygate4sd3_1
antenna diodes: 247 added, 0 removed, 0 resized, 13 moved; total 260
  added: 247 sg13g2_antennanp
taps and end caps: 0 added, 0 removed, 0 resized, 0 moved; total 0
fill cells: 1461 added, 1317 removed, 322 resized, 0 moved; total 3100
cells with a function: 545 of 2000
with antenna diodes, taps and end caps: 805 of 2000
fill cells (apart): 3100
