# Outline of the tile for the floorplan cases
VERSION 5.8 ;
MACRO mbist_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 135.826 BY 85.701 ;
END mbist_tile
END LIBRARY
