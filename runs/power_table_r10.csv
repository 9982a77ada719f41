window,corner,level,part,internal_mw,switching_mw,leakage_mw,total_mw
full,typ_1p20V_25C,partitions,cells,15.407,10.269,0.009,25.686
full,typ_1p20V_25C,partitions,SRAMs,4.255,0.013,0.010,4.279
full,typ_1p20V_25C,top,cells,9.433,3.817,0.010,13.260
full,typ_1p20V_25C,top,SRAMs,0.005,0.000,0.000,0.005
full,typ_1p20V_25C,block,cells,24.840,14.087,0.019,38.945
full,typ_1p20V_25C,block,SRAMs,4.260,0.013,0.010,4.284
idle,typ_1p20V_25C,partitions,cells,0.000,0.000,0.009,0.009
idle,typ_1p20V_25C,partitions,SRAMs,0.000,0.000,0.010,0.010
idle,typ_1p20V_25C,top,cells,3.830,1.450,0.010,5.290
idle,typ_1p20V_25C,top,SRAMs,0.000,0.000,0.000,0.000
idle,typ_1p20V_25C,block,cells,3.830,1.450,0.019,5.299
idle,typ_1p20V_25C,block,SRAMs,0.000,0.000,0.010,0.010
full,fast_1p32V_m40C,partitions,cells,19.033,12.167,0.021,31.220
full,fast_1p32V_m40C,partitions,SRAMs,6.492,0.016,0.029,6.537
full,fast_1p32V_m40C,top,cells,11.667,4.418,0.021,16.106
full,fast_1p32V_m40C,top,SRAMs,0.008,0.000,0.000,0.008
full,fast_1p32V_m40C,block,cells,30.700,16.584,0.042,47.326
full,fast_1p32V_m40C,block,SRAMs,6.500,0.016,0.029,6.545
