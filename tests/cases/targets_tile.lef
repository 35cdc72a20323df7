VERSION 5.8 ;
MACRO arb_tile
  CLASS BLOCK ;
  SIZE 202.122 BY 135.27 ;
END arb_tile
END LIBRARY
