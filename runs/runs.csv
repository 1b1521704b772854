run,state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
001,a3fa6e4,synthesis,,,,,,10401.9,41066 cells at LANES 32; estimate meets 941 ps
002,5dc22c9,placement,-20.8,-20.8,,,,11348,43128 placed cells; one IFFT endpoint fails
