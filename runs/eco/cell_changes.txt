start: 6_final.odb (152578 cells)
final: 6_final.odb (152994 cells)
cells with a function: 30 added, 0 removed, 9 resized, 504 moved; total 543
  added: 7 sg13g2_buf_1, 1 sg13g2_buf_2, 22 sg13g2_buf_8
antenna diodes: 222 added, 0 removed, 0 resized, 11 moved; total 233
  added: 222 sg13g2_antennanp
taps and end caps: 0 added, 0 removed, 0 resized, 0 moved; total 0
fill cells: 1329 added, 1165 removed, 321 resized, 0 moved; total 2815
cells with a function: 543 of 2000
with antenna diodes, taps and end caps: 776 of 2000
fill cells (apart): 2815
