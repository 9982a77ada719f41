window,corner,level,part,internal_mw,switching_mw,leakage_mw,total_mw
full,typ_1p20V_25C,partitions,cells,15.407,10.273,0.009,25.689
full,typ_1p20V_25C,partitions,SRAMs,4.255,0.013,0.010,4.279
full,typ_1p20V_25C,top,cells,7.733,3.113,0.009,10.856
full,typ_1p20V_25C,top,SRAMs,0.005,0.000,0.000,0.005
full,typ_1p20V_25C,block,cells,23.140,13.387,0.018,36.545
full,typ_1p20V_25C,block,SRAMs,4.260,0.013,0.010,4.284
idle,typ_1p20V_25C,partitions,cells,0.000,0.000,0.009,0.009
idle,typ_1p20V_25C,partitions,SRAMs,0.000,0.000,0.010,0.010
idle,typ_1p20V_25C,top,cells,1.620,0.747,0.009,2.376
idle,typ_1p20V_25C,top,SRAMs,0.000,0.000,0.000,0.000
idle,typ_1p20V_25C,block,cells,1.620,0.747,0.019,2.385
idle,typ_1p20V_25C,block,SRAMs,0.000,0.000,0.010,0.010
full,fast_1p32V_m40C,partitions,cells,19.032,12.171,0.021,31.224
full,fast_1p32V_m40C,partitions,SRAMs,6.492,0.016,0.029,6.537
full,fast_1p32V_m40C,top,cells,9.468,3.713,0.020,13.201
full,fast_1p32V_m40C,top,SRAMs,0.008,0.000,0.000,0.008
full,fast_1p32V_m40C,block,cells,28.500,15.884,0.041,44.425
full,fast_1p32V_m40C,block,SRAMs,6.500,0.016,0.029,6.545
