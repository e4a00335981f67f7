6641efa364750b61cefac76ebb3ee411c29d3464  build/rgd_top/results/6_final.def
1bd0c7cf01567a3d23956744f846785f8def6186  build/rgd_tile/results/6_final.def
