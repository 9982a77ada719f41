window,corner,level,part,internal_mw,switching_mw,leakage_mw,total_mw
full,typ_1p20V_25C,partitions,cells,15.349,10.150,0.009,25.507
full,typ_1p20V_25C,partitions,SRAMs,4.255,0.015,0.010,4.280
full,typ_1p20V_25C,top,cells,7.691,3.136,0.009,10.836
full,typ_1p20V_25C,top,SRAMs,0.005,0.000,0.000,0.005
full,typ_1p20V_25C,block,cells,23.040,13.285,0.019,36.344
full,typ_1p20V_25C,block,SRAMs,4.260,0.015,0.010,4.285
idle,typ_1p20V_25C,partitions,cells,0.000,0.000,0.009,0.009
idle,typ_1p20V_25C,partitions,SRAMs,0.000,0.000,0.010,0.010
idle,typ_1p20V_25C,top,cells,1.550,0.659,0.010,2.219
idle,typ_1p20V_25C,top,SRAMs,0.000,0.000,0.000,0.000
idle,typ_1p20V_25C,block,cells,1.550,0.659,0.019,2.228
idle,typ_1p20V_25C,block,SRAMs,0.000,0.000,0.010,0.010
full,fast_1p32V_m40C,partitions,cells,18.955,12.037,0.021,31.012
full,fast_1p32V_m40C,partitions,SRAMs,6.492,0.017,0.029,6.538
full,fast_1p32V_m40C,top,cells,9.445,3.646,0.021,13.112
full,fast_1p32V_m40C,top,SRAMs,0.008,0.000,0.000,0.008
full,fast_1p32V_m40C,block,cells,28.400,15.683,0.042,44.124
full,fast_1p32V_m40C,block,SRAMs,6.500,0.017,0.029,6.546
