# Current limits a hundred times below the kit's, which the bound's current
# density check must reject
LAYER Metal5
  DCCURRENTDENSITY AVERAGE 0.02 ;
END Metal5
LAYER TopVia1
  DCCURRENTDENSITY AVERAGE 0.014 ;
END TopVia1
LAYER TopMetal1
  DCCURRENTDENSITY AVERAGE 0.15 ;
END TopMetal1
LAYER TopVia2
  DCCURRENTDENSITY AVERAGE 0.1 ;
END TopVia2
LAYER TopMetal2
  DCCURRENTDENSITY AVERAGE 0.16 ;
END TopMetal2
