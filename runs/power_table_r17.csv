window,corner,level,part,internal_mw,switching_mw,leakage_mw,total_mw
full,typ_1p20V_25C,partitions,cells,15.349,10.149,0.009,25.507
full,typ_1p20V_25C,partitions,SRAMs,4.255,0.015,0.010,4.280
full,typ_1p20V_25C,top,cells,7.191,2.937,0.009,10.137
full,typ_1p20V_25C,top,SRAMs,0.005,0.000,0.000,0.005
full,typ_1p20V_25C,block,cells,22.540,13.085,0.018,35.643
full,typ_1p20V_25C,block,SRAMs,4.260,0.015,0.010,4.285
idle,typ_1p20V_25C,partitions,cells,0.000,0.000,0.009,0.009
idle,typ_1p20V_25C,partitions,SRAMs,0.000,0.000,0.010,0.010
idle,typ_1p20V_25C,top,cells,1.390,0.616,0.009,2.015
idle,typ_1p20V_25C,top,SRAMs,0.000,0.000,0.000,0.000
idle,typ_1p20V_25C,block,cells,1.390,0.616,0.018,2.024
idle,typ_1p20V_25C,block,SRAMs,0.000,0.000,0.010,0.010
full,fast_1p32V_m40C,partitions,cells,18.955,12.035,0.021,31.011
full,fast_1p32V_m40C,partitions,SRAMs,6.492,0.017,0.029,6.538
full,fast_1p32V_m40C,top,cells,8.845,3.447,0.019,12.312
full,fast_1p32V_m40C,top,SRAMs,0.008,0.000,0.000,0.008
full,fast_1p32V_m40C,block,cells,27.800,15.483,0.040,43.323
full,fast_1p32V_m40C,block,SRAMs,6.500,0.017,0.029,6.546
