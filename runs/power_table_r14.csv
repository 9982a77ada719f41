window,corner,level,part,internal_mw,switching_mw,leakage_mw,total_mw
full,typ_1p20V_25C,partitions,cells,15.255,10.167,0.009,25.432
full,typ_1p20V_25C,partitions,SRAMs,4.255,0.014,0.010,4.280
full,typ_1p20V_25C,top,cells,7.585,3.119,0.009,10.713
full,typ_1p20V_25C,top,SRAMs,0.005,0.000,0.000,0.005
full,typ_1p20V_25C,block,cells,22.840,13.286,0.019,36.144
full,typ_1p20V_25C,block,SRAMs,4.260,0.014,0.010,4.285
idle,typ_1p20V_25C,partitions,cells,0.000,0.000,0.009,0.009
idle,typ_1p20V_25C,partitions,SRAMs,0.000,0.000,0.010,0.010
idle,typ_1p20V_25C,top,cells,1.450,0.608,0.010,2.068
idle,typ_1p20V_25C,top,SRAMs,0.000,0.000,0.000,0.000
idle,typ_1p20V_25C,block,cells,1.450,0.608,0.019,2.077
idle,typ_1p20V_25C,block,SRAMs,0.000,0.000,0.010,0.010
full,fast_1p32V_m40C,partitions,cells,18.848,12.057,0.021,30.927
full,fast_1p32V_m40C,partitions,SRAMs,6.492,0.017,0.029,6.538
full,fast_1p32V_m40C,top,cells,9.352,3.627,0.020,12.999
full,fast_1p32V_m40C,top,SRAMs,0.008,-0.000,0.000,0.008
full,fast_1p32V_m40C,block,cells,28.200,15.683,0.042,43.925
full,fast_1p32V_m40C,block,SRAMs,6.500,0.017,0.029,6.546
