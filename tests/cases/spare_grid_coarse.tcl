# spare clusters on a 6 x 4 grid, too coarse for the 20 um bound
set columns 6
set rows 4
