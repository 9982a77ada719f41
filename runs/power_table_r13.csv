window,corner,level,part,internal_mw,switching_mw,leakage_mw,total_mw
full,typ_1p20V_25C,partitions,cells,15.644,10.347,0.009,26.000
full,typ_1p20V_25C,partitions,SRAMs,4.255,0.015,0.010,4.280
full,typ_1p20V_25C,top,cells,8.096,3.439,0.009,11.544
full,typ_1p20V_25C,top,SRAMs,0.005,0.000,0.000,0.005
full,typ_1p20V_25C,block,cells,23.740,13.785,0.019,37.544
full,typ_1p20V_25C,block,SRAMs,4.260,0.015,0.010,4.285
idle,typ_1p20V_25C,partitions,cells,0.000,0.000,0.009,0.009
idle,typ_1p20V_25C,partitions,SRAMs,0.000,0.000,0.010,0.010
idle,typ_1p20V_25C,top,cells,1.950,0.934,0.009,2.893
idle,typ_1p20V_25C,top,SRAMs,0.000,0.000,0.000,0.000
idle,typ_1p20V_25C,block,cells,1.950,0.934,0.019,2.903
idle,typ_1p20V_25C,block,SRAMs,0.000,0.000,0.010,0.010
full,fast_1p32V_m40C,partitions,cells,19.335,12.273,0.021,31.629
full,fast_1p32V_m40C,partitions,SRAMs,6.492,0.017,0.029,6.538
full,fast_1p32V_m40C,top,cells,9.965,4.010,0.020,13.996
full,fast_1p32V_m40C,top,SRAMs,0.008,0.000,0.000,0.008
full,fast_1p32V_m40C,block,cells,29.300,16.283,0.042,45.625
full,fast_1p32V_m40C,block,SRAMs,6.500,0.017,0.029,6.546
